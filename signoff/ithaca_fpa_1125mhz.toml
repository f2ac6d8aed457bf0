# ============================================================================
# ithaca_fpa_1125mhz.toml   Sign-off of the top level, 1.125 GHz grade
# ============================================================================

include = ["signoff/ithaca_fpa_1125mhz.limits.toml", "signoff/ithaca_fpa.power.toml"]
design  = "designs/ithaca_fpa_1125mhz.json"
patience = 4

[files]
# The layout after the pin stage, which puts the stream pins onto the
# notch's edges as in release 1.1
synth = "build/ithaca_fpa_1125mhz/synth.v"
def   = "build/ithaca_fpa_1125mhz_pins/final.def"
gds   = "build/ithaca_fpa_1125mhz_pins/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/ithaca_fpa.sdc"]
vars = { CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc  = ["flow/ithaca_fpa.sdc"]
vars = { CLK_PERIOD_PS = "888" }

# Every port in shift mode: 30% of the 10 ns shift period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports in functional mode: a bound of 10% of the 888 ps clk period

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.0888]
output_ns = [0.0, 0.0888]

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
lef    = "build/fpa_tile_1125mhz/fpa_tile.lef"
gds    = "build/fpa_tile_1125mhz/final.gds"
lib    = { slow = "build/fpa_tile_1125mhz/fpa_tile_slow.lib", fast = "build/fpa_tile_1125mhz/fpa_tile_fast.lib", typical = "build/fpa_tile_1125mhz/fpa_tile_typical.lib" }
report = "build/signoff/fpa_tile_1125mhz/report.json"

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
