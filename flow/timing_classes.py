#!/usr/bin/env python3
# ============================================================================
# timing_classes.py   Failing endpoints grouped by path class
# ============================================================================

import argparse
import re
import sys

SRAM_PIN = re.compile(r"^u_mem_(particle\.g_bank\[\d+\]\.u_(high|low)|list\.g_list\[\d+\]\.u_list)/")
TILE_PIN = re.compile(r"^g_arm_tiles\[\d+\]\.g_tile\[\d+\]\.u_tile/")
RELAY = re.compile(r"^g_arm\[\d+\]\..*u_relay")

TOP_UNITS = [
    ("predictor", re.compile(r"^u_predictor\.")),
    ("result hub", re.compile(r"^(u_result_hub\.|res_)")),
    ("host interface and sequencer control",
     re.compile(r"^(u_host_interface\.|u_sequencer\.|u_read_skid\.|u_mem_particle\.|u_mem_list\.|wr_)")),
    ("ring", re.compile(r"^(u_ring_|ring_)")),
]


def is_port(name):
    return "/" not in name


def top_class(mode, start, end):
    if mode == "shift" or start.startswith("scan_") or end.startswith("scan_"):
        return "scan"
    if SRAM_PIN.match(start) or SRAM_PIN.match(end):
        return "SRAM paths"
    if RELAY.match(start) or RELAY.match(end) or TILE_PIN.match(start) or TILE_PIN.match(end):
        return "relay hops and tile pins"
    for name in (end, start):
        for label, pattern in TOP_UNITS:
            if pattern.match(name):
                return label
    return "other"


def tile_class(mode, start, end):
    if mode == "shift":
        return "scan"
    if start.startswith("scan_") or end.startswith("scan_"):
        return "scan"
    if is_port(start) or is_port(end):
        return "tile ports"
    if start.startswith("u_chain.") or end.startswith("u_chain."):
        return "result chain"
    return "tile datapath stages"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--worst", type=int, default=2, help="paths listed for each class")
    parser.add_argument("reports", nargs="+", help="MODE:CORNER:FILE from failing_paths.tcl")
    args = parser.parse_args()

    classify = tile_class if args.level == "tile" else top_class
    rows = {}
    for item in args.reports:
        mode, corner, path = item.split(":", 2)
        with open(path) as report:
            header = report.readline().split("\t")
            if header[0] != "check":
                sys.exit(f"{path}: not a failing-path report")
            for line in report:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed line: {line!r}")
                check, slack, start, end = fields
                key = (mode, corner, check, classify(mode, start, end))
                rows.setdefault(key, []).append((float(slack), start, end))

    # Endpoints and TNS count the failing ones, WNS the worst listed
    print(f"{'mode':6} {'corner':6} {'check':6} {'class':38} {'failing':>8} {'WNS ps':>8} {'TNS ps':>9}")
    for key in sorted(rows):
        paths = sorted(rows[key])
        failing = [slack for slack, _, _ in paths if slack < 0]
        print(f"{key[0]:6} {key[1]:6} {key[2]:6} {key[3]:38} {len(failing):8d} {paths[0][0]:8.1f} {sum(failing):9.1f}")
    print()
    for key in sorted(rows):
        for slack, start, end in sorted(rows[key])[:args.worst]:
            print(f"{key[0]} {key[1]} {key[2]} {key[3]}: {slack:.1f} ps  {start} -> {end}")
    if not rows:
        print("no failing endpoint")


if __name__ == "__main__":
    main()
