#!/usr/bin/env python3
# ============================================================================
# floorplan.py   Tile and top floorplan generator
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets and margins (um)
# ----------------------------------------------------------------------------

ASPECT          = 1.15     # width over height of the L's bounding rectangle
UTILIZATION     = 0.60     # tile, after the tree and repairs
GROWTH          = 1.07     # scan-cell area to routed cell area, taps included
EDGE            = 8.0      # tile to die edge
ROW_CHANNEL     = 10.0     # between the two rows of an arm
COLUMN_CHANNEL  = 8.0      # between tiles in a row
HUB_GAP         = 8.0      # between the hub and an arm
BANK_CHANNEL    = 15.0     # between the low and high macro of a bank
BANK_GAP        = 20.0     # between banks
LIST_GAP        = 10.0     # between the two list macros
STRAP_PITCH     = 5.4      # top M5 straps, as the power grid lays them
STRAP_OFFSET    = 3.66     # first M5 strap from the die's edge
STRAP_CLEARANCE = 1.2      # relay B fence end to the nearest M5 strap
RELAY_WIDTH     = 11 * STRAP_PITCH - 2 * STRAP_CLEARANCE   # relay B fence along the row channel
RELAY_A_BOX     = (30.0, 16.0)   # relay A fence along and across the hub's edge
RELAY_B_PULL    = 0.2      # share of the way from a group's tiles to its relay A
ROOT_BOX        = (90.0, 60.0, 30.0, 26.0)   # x, y from the inner corner, width, height
NOTCH_PIN_INSET = 0.1      # stream pins back from the notch's edges

# ----------------------------------------------------------------------------
# Grids (um)
# ----------------------------------------------------------------------------

SITE_X          = 0.054
ROW_Y           = 0.27
TILE_GRID_X     = 0.432    # sites and M5 tracks
TILE_GRID_Y     = 2.16     # rows and M4 tracks
TOP_GRID_X      = 0.864    # die: sites and M5 tracks
TOP_GRID_Y      = 2.16     # die: rows and M4 tracks
TILE_CORE_X     = 0.864    # tile core inset
TILE_CORE_Y     = 1.08
TRACK_PHASE     = 0.024    # tile outline beyond the grid, half an M4 and M5 pitch
TOP_CORE        = 2.16     # top core inset

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

TILE_MASTER     = "fpa_tile"
BANK_MASTER     = "fakeram7_256x256"
LIST_MASTER     = "fakeram_256x64"
BANK_SIZE       = (33.25, 84.0)
LIST_SIZE       = (16.72, 42.0)
SCAN_TWIN       = (r"DFFHQNx(\d)_ASAP7_75t_(\w+)", r"SDFHx\1_ASAP7_75t_\2")
UTIL            = Path(__file__).resolve().parent / "floorplan_util.tcl"


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def scan_cell_area(netlist, sizes):
    area = 0.0
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) not in sizes:
            continue
        master = re.sub(SCAN_TWIN[0], SCAN_TWIN[1], match.group(1))
        width, height = sizes.get(master, sizes[match.group(1)])
        area += width * height
        count += 1
    if count == 0:
        sys.exit(f"floorplan.py: no standard cells found in {netlist}")
    return area


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def columns(tiles):
    return math.ceil(tiles / 4)


def snap_nearest(value, grid):
    return round(value / grid) * grid


def spacing():
    """Edge margins and channels on the tile grid: x edge, y edge, column, row."""
    return (snap_up(EDGE, TILE_GRID_X), snap_up(EDGE, TILE_GRID_Y),
            snap_nearest(COLUMN_CHANNEL, TILE_GRID_X), snap_nearest(ROW_CHANNEL, TILE_GRID_Y))


def arm_extent(tile_width, tile_height, tiles):
    edge_x, edge_y, column_channel, row_channel = spacing()
    count = columns(tiles)
    tile_width = grid_size(tile_width, TILE_GRID_X)
    tile_height = grid_size(tile_height, TILE_GRID_Y)
    width = edge_x + count * tile_width + (count - 1) * column_channel + max(edge_x, HUB_GAP)
    height = edge_y + 2 * tile_height + row_channel + max(edge_y, HUB_GAP)
    return width, height


def grid_size(size, grid):
    """A tile's extent on the grid, without its track phase."""
    return snap_up(size - TRACK_PHASE, grid)


def tile_outline(core_area, tiles):
    # The aspect is chosen so that the arm quarter needs the least stretch
    # to reach the bounding rectangle's ratio.
    #
    # The outline is half an M4 and M5 pitch longer than the grid in each
    # direction. A tile turned by 180 degrees then keeps its pins on the
    # top's tracks while its origin stays on the site and row grid.
    best = None
    width = 20.0
    while width < 200.0:
        core_width = snap_up(width, TILE_GRID_X) - 2 * TILE_CORE_X
        core_height = snap_up(core_area / core_width, TILE_GRID_Y)
        die = (core_width + 2 * TILE_CORE_X + TRACK_PHASE, core_height + 2 * TILE_CORE_Y + TRACK_PHASE)
        quarter = arm_extent(die[0], die[1], tiles)
        error = abs(quarter[0] / quarter[1] - ASPECT)
        if best is None or error < best[0]:
            best = (error, die)
        width += TILE_GRID_X
    return round(best[1][0], 3), round(best[1][1], 3)


def top_outline(tile_width, tile_height, tiles):
    need_width, need_height = arm_extent(tile_width, tile_height, tiles)
    half_width = snap_up(max(need_width, need_height * ASPECT), TOP_GRID_X)
    while True:
        half_height = snap_nearest(half_width / ASPECT, TOP_GRID_Y)
        if half_height >= need_height:
            break
        half_width += TOP_GRID_X
    return round(2 * half_width, 3), round(2 * half_height, 3)


# ----------------------------------------------------------------------------
# Top plan
# ----------------------------------------------------------------------------

def tile_slots(width, height, tile_width, tile_height, tiles):
    """(tile, x, y, orientation) for every tile, and each arm's row channel."""
    edge_x, edge_y, column_channel, row_channel = spacing()
    half_height = height / 2
    count = columns(tiles)
    per_arm = tiles // 2
    pitch_x = grid_size(tile_width, TILE_GRID_X) + column_channel
    pitch_y = grid_size(tile_height, TILE_GRID_Y) + row_channel
    slots = []
    channels = []

    # Upper-left arm: near row at the hub, far row at the top edge
    far_y = snap_down(height - edge_y - grid_size(tile_height, TILE_GRID_Y), TILE_GRID_Y)
    near_y = far_y - pitch_y
    for column in range(count):
        x = edge_x + column * pitch_x
        slots.append((count - 1 - column, x, near_y, "R0"))
        if count + column < per_arm:
            slots.append((count + column, x, far_y, "R180"))
    channels.append((edge_x, near_y + tile_height, edge_x + count * pitch_x - column_channel, far_y))

    # Lower-right arm: near row at the notch edge, far row at the bottom edge
    far_y = edge_y
    near_y = far_y + pitch_y
    first_x = snap_down(width - edge_x - count * pitch_x + column_channel, TILE_GRID_X)
    for column in range(count):
        x = first_x + column * pitch_x
        slots.append((per_arm + column, x, near_y, "R180"))
        position = 2 * count - 1 - column
        if position < per_arm:
            slots.append((per_arm + position, x, far_y, "R0"))
    channels.append((first_x, far_y + tile_height, first_x + count * pitch_x - column_channel, near_y))
    if near_y + grid_size(tile_height, TILE_GRID_Y) > half_height - edge_y + 1e-6:
        sys.exit("floorplan.py: the lower-right arm does not fit below the notch")
    slots = [(t, round(x, 3), round(y, 3), o) for t, x, y, o in slots]
    return sorted(slots), channels


def relay_a_boxes(width, height, tile_width, channels, slots):
    """Relay A of each arm stands at the hub's edge facing the arm, midway
    along it, which keeps both of its hops short: under the middle of the
    upper arm, and left of the lower arm level with its row channel. The
    fence is about twice as long as it is deep, since its registers' spread
    along and across it both add to the hops."""
    half_height = height / 2
    upper = [s for s in slots if s[2] >= half_height]
    lower = [s for s in slots if s[2] < half_height]
    middle_x = (min(s[1] for s in upper) + max(s[1] for s in upper) + tile_width) / 2
    near_y = min(s[2] for s in upper) - TOP_GRID_Y
    middle_y = (channels[1][1] + channels[1][3]) / 2
    gap_x = min(s[1] for s in lower) - HUB_GAP / 2
    along, across = RELAY_A_BOX
    boxes = [(middle_x - along / 2, near_y - across, middle_x + along / 2, near_y),
             (gap_x - across, middle_y - along / 2, gap_x, middle_y + along / 2)]
    return [tuple(round(v, 3) for v in box) for box in boxes]


def bank_slots():
    """(bank, half, x, y, orientation); the low macro is mirrored to face the high one."""
    edge_x, edge_y = spacing()[:2]
    slots = []
    bank_width = 2 * BANK_SIZE[0] + BANK_CHANNEL
    for bank in range(4):
        x = snap_up(edge_x + (bank % 2) * (bank_width + BANK_GAP), TILE_GRID_X)
        y = snap_up(edge_y + (bank // 2) * (BANK_SIZE[1] + BANK_GAP), TILE_GRID_Y)
        high_x = snap_up(x + BANK_SIZE[0] + BANK_CHANNEL, TILE_GRID_X)
        slots.append((bank, 0, round(x, 3), round(y, 3), "MY"))
        slots.append((bank, 1, round(high_x, 3), round(y, 3), "R0"))
    return slots


def list_slots(width, height):
    x = snap_down(width / 2 - HUB_GAP - LIST_SIZE[0], TILE_GRID_X)
    top = snap_down(height / 2 - HUB_GAP - LIST_SIZE[1], TILE_GRID_Y)
    low = snap_down(top - LIST_GAP - LIST_SIZE[1], TILE_GRID_Y)
    return [(0, round(x, 3), round(top, 3), "R0"), (1, round(x, 3), round(low, 3), "R0")]


def notch(width, height, clearance=0.0):
    return (width / 2 + clearance, height / 2 + clearance, width, height)


def row_bands(width, height, tile_height, slots):
    """Row bands of the arms. Rows there would be cut into short pieces
    between tiles, which get no taps, so the bands lose their rows and only
    the channels between the rows of an arm and the hub take cells."""
    half_width, half_height = width / 2, height / 2
    boxes = []
    upper = [s for s in slots if s[2] >= half_height]
    lower = [s for s in slots if s[2] < half_height]
    ranges = ((upper, 0.0, half_width),
              (lower, min(s[1] for s in lower) - HUB_GAP / 2, width))
    for group, x_low, x_high in ranges:
        for y in sorted({s[2] for s in group}):
            boxes.append(tuple(round(v, 3) for v in (x_low, y, x_high, y + tile_height)))
    return boxes


# ----------------------------------------------------------------------------
# Tcl writers
# ----------------------------------------------------------------------------

def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def write_tile(path, tile_width, tile_height):
    util = UTIL
    text = f"""# generated by flow/floorplan.py
# ============================================================================
# fpa_tile floorplan   Tile pins by edge
# ============================================================================

source {util}

set tile_width  {tile_width}
set tile_height {tile_height}

# Broadcast edge
# Bus, clock and scan pins face the channel between the rows of an arm.
set broadcast [ports_matching {{bc_* tile_id*}}]
set middle    [expr {{[llength $broadcast] / 2}}]
set broadcast [concat [lrange $broadcast 0 [expr {{$middle - 1}}]] \\
                      [ports_matching {{clk scan_en scan_in* scan_out*}}] \\
                      [lrange $broadcast $middle end]]
place_pin_row $broadcast M5 top 2.0 [expr {{$tile_width - 2.0}}] $tile_height

# Chain edges
# chain_in on the west edge and chain_out on the east edge, at the same
# heights near the broadcast edge, so neighbours in a row join straight
# across the channel and the turn between rows stays short.
set chain_top [expr {{$tile_height - 4.0}}]
set chain_low [expr {{$tile_height - 40.0}}]
place_pin_row [ports_matching {{chain_in_*}}]  M4 left  $chain_low $chain_top 0.0
place_pin_row [ports_matching {{chain_out_*}}] M4 right $chain_low $chain_top $tile_width
"""
    Path(path).write_text(text)


def write_top(path, width, height, tile_width, tile_height, tiles):
    slots, channels = tile_slots(width, height, tile_width, tile_height, tiles)
    half_width, half_height = width / 2, height / 2
    tile_table = " \\\n    ".join(f"{t} {{{x:.3f} {y:.3f} {o}}}" for t, x, y, o in slots)
    bank_table = " \\\n    ".join(f"{b * 2 + h} {{{x} {y} {o}}}" for b, h, x, y, o in bank_slots())
    list_table = " \\\n    ".join(f"{i} {{{x} {y} {o}}}" for i, x, y, o in list_slots(width, height))
    bands = "\n".join(f"remove_rows {tcl_list(b)}" for b in row_bands(width, height, tile_height, slots))
    notch_box = tcl_list(round(v, 3) for v in notch(width, height, 1.0))
    root = (round(half_width - ROOT_BOX[0], 3), round(half_height - ROOT_BOX[1] + ROOT_BOX[3], 3))
    root_box = tcl_list((root[0], round(root[1] - ROOT_BOX[3], 3), round(root[0] + ROOT_BOX[2], 3), root[1]))
    util = UTIL
    channel_table = " ".join(tcl_list(round(v, 3) for v in channel) for channel in channels)
    relay_a_table = " ".join(tcl_list(box) for box in relay_a_boxes(width, height, tile_width, channels, slots))
    text = f"""# generated by flow/floorplan.py
# ============================================================================
# ithaca_fpa floorplan   Macros, fences, pins and keep-outs
# ============================================================================

source {util}

set half_width  {half_width:.3f}
set half_height {half_height:.3f}
set tile_width  {tile_width}
set tile_height {tile_height}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tile t = arm * TILES/2 + position, position 0 next to the inner corner
set tile_slots [dict create \\
    {tile_table}]

foreach inst [insts_of_master {TILE_MASTER}] {{
  set slot [dict get $tile_slots [tile_index $inst]]
  place_macro -macro_name [$inst getName] -location [lrange $slot 0 1] -orientation [lindex $slot 2] -exact
  $inst setPlacementStatus FIRM
}}

# ----------------------------------------------------------------------------
# Hub macros
# ----------------------------------------------------------------------------

# Bank b low half at 2b, high half at 2b+1
set bank_slots [dict create \\
    {bank_table}]
set index 0
foreach inst [insts_by_name [insts_of_master {BANK_MASTER}]] {{
  set slot [dict get $bank_slots [bank_slot $inst $index]]
  place_macro -macro_name [$inst getName] -location [lrange $slot 0 1] -orientation [lindex $slot 2] -exact
  $inst setPlacementStatus FIRM
  incr index
}}

set list_slots [dict create \\
    {list_table}]
set index 0
foreach inst [insts_by_name [insts_of_master {LIST_MASTER}]] {{
  set slot [dict get $list_slots $index]
  place_macro -macro_name [$inst getName] -location [lrange $slot 0 1] -orientation [lindex $slot 2] -exact
  $inst setPlacementStatus FIRM
  incr index
}}

# ----------------------------------------------------------------------------
# Broadcast tree fences
# ----------------------------------------------------------------------------

# Relay B is the set of registers driving a group's tile inputs, relay A
# the registers driving relay B, and the root those driving relay A.
set arm_channels {{{channel_table}}}
set relay_a_boxes {{{relay_a_table}}}
set relay_b [relay_groups [insts_of_master {TILE_MASTER}] bc_stall]
set relay_a [upstream_groups $relay_b]
set root    [upstream_groups $relay_a]

# A relay B fence stands a little way from its tiles' centre towards its
# relay A, which shortens the longest hop into it and lengthens only the
# short ones out of it.
set index 0
foreach {{key members}} $relay_b {{
  set centre [dict get $members centre]
  set centre [toward $centre [box_centre [nearest_box $centre $relay_a_boxes]] {RELAY_B_PULL}]
  fence_in_channel "relay_b_$index" [dict get $members registers] $centre $arm_channels \
    {RELAY_WIDTH:.3f} {STRAP_PITCH} {STRAP_OFFSET} {STRAP_CLEARANCE}
  incr index
}}

set index 0
foreach {{key members}} $relay_a {{
  fence_box "relay_a_$index" [dict get $members registers] \
    [nearest_box [dict get $members centre] $relay_a_boxes]
  incr index
}}

foreach {{key members}} $root {{
  fence_box root_registers [dict get $members registers] {root_box}
}}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Notch
# The notch lies outside the die polygon. Every layer is also obstructed
# there, 1 um clear of its edges where the stream pins sit, so that no tool
# that reads only the bounding box uses it.
obstruct_all_layers {notch_box}
remove_rows {tcl_list(round(v, 3) for v in notch(width, height))}

# Arm bands
# Rows under the tiles' bands are taken out rather than blocked. The pieces
# left between tiles would otherwise hold taps under the blockages, which
# detailed placement rejects.
{bands}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Write stream on the notch's vertical edge, just above the inner corner.
# The router takes the notch for an obstruction, so the stream pins stand
# a little back from its edges rather than touching them.
place_pin_row [ports_matching {{wr_*}}] M6 right [expr {{$half_height + 2.0}}] \\
  [expr {{$half_height + 60.0}}] [expr {{$half_width - {NOTCH_PIN_INSET}}}]

# Result stream on the notch's horizontal edge, just right of the inner corner
place_pin_row [ports_matching {{res_*}}] M7 top [expr {{$half_width + 2.0}}] \\
  [expr {{$half_width + 60.0}}] [expr {{$half_height - {NOTCH_PIN_INSET}}}]

# Clock below the inner corner, then resets, ring and scan on the bottom edge
place_pin_row [ports_matching {{clk}}] M5 bottom [expr {{$half_width - 2.0}}] [expr {{$half_width - 1.0}}] 0.0
place_pin_row [ports_matching {{rst_n ring_* scan_*}}] M5 bottom [expr {{$half_width - 90.0}}] \\
  [expr {{$half_width - 4.0}}] 0.0
"""
    Path(path).write_text(text)


def write_make(path, values):
    lines = ["# generated by flow/floorplan.py"]
    lines += [f"export {name:<16} = {value}" for name, value in values.items()]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Ithaca-FPA floorplan generator")
    parser.add_argument("level", choices=["fpa_tile", "ithaca_fpa"])
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--netlist", help="synthesized tile netlist, for the tile outline")
    parser.add_argument("--lef", nargs="*", default=[], help="standard-cell LEFs, for cell areas")
    parser.add_argument("--tile-lef", help="the tile's abstract, for the top")
    parser.add_argument("--tile-size", nargs=2, type=float, help="tile die width and height")
    parser.add_argument("--out", required=True, help="folder for floorplan.tcl and floorplan.mk")
    args = parser.parse_args()

    if args.tiles not in (12, 14, 16):
        sys.exit("floorplan.py: TILES must be 12, 14 or 16")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.tile_lef:
        tile_width, tile_height = lef_sizes([args.tile_lef])[TILE_MASTER]
    elif args.tile_size:
        tile_width, tile_height = args.tile_size
    elif args.netlist:
        # Core area = scan-cell area x GROWTH / UTILIZATION. GROWTH was
        # measured on the routed tile: 5,444 um2 of cells and taps for
        # 5,083 um2 of scan cells.
        area = scan_cell_area(args.netlist, lef_sizes(args.lef))
        tile_width, tile_height = tile_outline(area * GROWTH / UTILIZATION, args.tiles)
        print(f"floorplan.py: scan-cell area {area:.0f} um2")
    else:
        sys.exit("floorplan.py: give --netlist with --lef, --tile-lef or --tile-size")

    if args.level == "fpa_tile":
        die = (0, 0, tile_width, tile_height)
        core = (TILE_CORE_X, TILE_CORE_Y, round(tile_width - TILE_CORE_X - TRACK_PHASE, 3),
                round(tile_height - TILE_CORE_Y - TRACK_PHASE, 3))
        write_tile(out / "floorplan.tcl", tile_width, tile_height)
        print(f"floorplan.py: tile {tile_width} x {tile_height} um, core "
              f"{(core[2] - core[0]) * (core[3] - core[1]):.0f} um2")
    else:
        width, height = top_outline(tile_width, tile_height, args.tiles)
        hw, hh = width / 2, height / 2
        die = (0, 0, width, 0, width, hh, hw, hh, hw, height, 0, height)
        c = TOP_CORE
        core = (c, c, width - c, c, width - c, hh - c, hw - c, hh - c, hw - c, height - c, c, height - c)
        die = tuple(round(v, 3) for v in die)
        core = tuple(round(v, 3) for v in core)
        write_top(out / "floorplan.tcl", width, height, tile_width, tile_height, args.tiles)
        print(f"floorplan.py: top {width} x {height} um (ratio {width / height:.3f}), "
              f"tile {tile_width} x {tile_height} um")

    write_make(out / "floorplan.mk", {
        "DIE_AREA": " ".join(str(v) for v in die),
        "CORE_AREA": " ".join(str(v) for v in core),
        "FOOTPRINT_TCL": str((out / "floorplan.tcl").resolve()),
        "TILE_WIDTH": tile_width,
        "TILE_HEIGHT": tile_height,
    })


if __name__ == "__main__":
    main()
