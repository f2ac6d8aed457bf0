# ============================================================================
# ithaca_fpa_eco2.toml   Sign-off of the top after the record-tag ECO
# ============================================================================

include = ["signoff/ithaca_fpa_eco2.limits.toml", "signoff/ithaca_fpa.power.toml"]
design  = "designs/ithaca_fpa_eco2.json"
patience = 4

# The layout that the netlist checks read: the ECO's own. The record's
# run of the patched testbench against the released netlist gives the
# start level here with -D layout=LEVEL.
[vars]
layout = "ithaca_fpa_eco2"

[files]
# The patched RTL synthesized again, and the layout
synth = "build/ithaca_fpa_eco2/synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen start layout
# ----------------------------------------------------------------------------

# The ECO adds the tag registers and their selects beside the registers
# that they feed and reroutes only their nets and the nets that they join.
# Every start cell keeps its place, and the ports, pins and outline stay.
# The clock tree keeps its cells and places. Its leaves gain the twenty tag
# registers as sinks, which the exceptions name.
[frozen]
start  = "build/ithaca_fpa_eco1/final.def"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO: record tags in result beat 2, added as new cells in free sites of the routed top"
except = ["u_host_interface.start_tag*", "u_sequencer.pass_tag*", "u_result_hub.pass_tag*", "u_result_hub.output_tag*"]

# The ECO's own targets. It adds the twenty tag registers, their hold
# selects, the ten beat 2 selects and their decode, one buffer on each
# enable that it reads and repeaters on its long links, and no cell of the
# start layout is removed, resized or moved. The nets routed again are the
# ECO's own (about 150) and those of neighbours that the router moves to
# make way.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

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
reason = "ring update request into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_segment.latest"]
reason = "ring shadow that holds the latest update, into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_holding.request_seen"]
reason = "acknowledge back into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_segment.shadow_a", "u_ring_segment.shadow_b"]
reason = "two shadows written in turn; the clk side copies the one that the synchronized latest names, which no update writes for 8 or more ring_clk cycles"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
