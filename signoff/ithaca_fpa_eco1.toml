# ============================================================================
# ithaca_fpa_eco1.toml   Sign-off of the top after the pin ECO
# ============================================================================

include = ["signoff/ithaca_fpa_eco1.limits.toml", "signoff/ithaca_fpa.power.toml"]
design  = "designs/ithaca_fpa.json"
patience = 4

[files]
synth = "build/ithaca_fpa/synth.v"
def   = "build/ithaca_fpa_eco1/final.def"
gds   = "build/ithaca_fpa_eco1/final.gds"

# ----------------------------------------------------------------------------
# Frozen release 1.0
# ----------------------------------------------------------------------------

# The ECO moves no cell and changes no connection. Only the pin shapes of
# the stream ports and the ends of their wires change, on the pins' own
# layers M6 and M7, so the pins' shapes are not kept while their edge and
# order are. The check holds the wires, vias and fill of the layers listed
# here unchanged, so the list is every routing and cut layer but M6 and M7.
[frozen]
start  = "build/ithaca_fpa/final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO: the write-stream pins (M6) and result-stream pins (M7) are extended 0.1 um to the notch's edges with the ends of their wires"

# No cell is added, removed, resized or moved by a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the 390 stream nets may be rewired: 259 of the write stream (256
# data, valid, last, ready) and 131 of the result stream (128 data, valid,
# last, ready)
[[goal]]
figure = "nets_rerouted"
max = 390

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/ithaca_fpa.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ithaca_fpa.sdc"]

# Every port in shift mode: 30% of the 10 ns shift period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports in functional mode: a bound of 10% of the clk period

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.094]
output_ns = [0.0, 0.094]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fpa_tile"
lef  = "build/fpa_tile/fpa_tile.lef"
gds  = "build/fpa_tile/final.gds"
lib  = { slow = "build/fpa_tile/fpa_tile_slow.lib", fast = "build/fpa_tile/fpa_tile_fast.lib", typical = "build/fpa_tile/fpa_tile_typical.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_segment.request"]
reason = "ring update request into the clk domain; the copy on a request is made one clk edge after its synchronizer output rises, by when the pointer, changed at the same ring_clk edge, has crossed, and the copy for a request that waits through rst_n at the second clk edge after reset, by when a pointer changed while rst_n was low has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_segment.latest"]
reason = "pointer to the shadow written last, into the clk domain; its first stage takes a change at most one clk edge apart from the request's, and a change made while rst_n is low no later than the edge after the one at which the reset synchronizer takes rst_n high; a change while the synchronized request is up is a copy strobe of its own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_holding.acknowledge_a", "u_ring_holding.acknowledge_b"]
reason = "acknowledges of a copy of shadow a and of shadow b, each back into the ring domain on its own; only the one of the shadow written last ends the request, and each rises only at a copy of its shadow, so an acknowledge still up from an earlier copy or from before rst_n ends no request for a later update"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_segment.shadow_a", "u_ring_segment.shadow_b"]
reason = "two shadows written in turn; each copy, strobed by the delayed request, by the second clk edge after reset while a request waits or by a pointer change, takes the one that the synchronized latest names, written at the edge that changed latest and not written again for 8 or more ring_clk cycles"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
