# ============================================================================
# fpa_tile_1125mhz.toml   Sign-off of the force tile, 1.125 GHz grade
# ============================================================================

include = "signoff/fpa_tile_1125mhz.limits.toml"
design  = "designs/fpa_tile_1125mhz.json"
patience = 2

[files]
synth = "build/fpa_tile_1125mhz/synth.v"
def   = "build/fpa_tile_1125mhz/final.def"
gds   = "build/fpa_tile_1125mhz/final.gds"

# ----------------------------------------------------------------------------
# Modes and port budgets
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/fpa_tile.sdc"]
vars = { CLK_PERIOD_PS = "888" }

[[mode]]
name = "shift"
sdc  = ["flow/fpa_tile.sdc"]
vars = { CLK_PERIOD_PS = "888" }

# Inputs 55% of the 888 ps period outside, outputs 45%
[[timing.port]]
name      = ["bc_*", "chain_in_*", "tile_id*"]
modes     = ["func"]
input_ns  = [0.0, 0.4884]

[[timing.port]]
name      = ["chain_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.3996]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Scan ports take the same shares in functional mode
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4884]
output_ns = [0.0, 0.3996]

# Every port in shift mode: at least 30% of the 10 ns shift period outside
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ----------------------------------------------------------------------------
# Memories of the top, for the bench that tests the tile where it stands
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Bench of the tile alone, which sees the chain valid bits at its own pins
[[extra_bench]]
top       = "fpa_tile_tb"
files     = ["tb/fpa_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=passes +seed=1", "+test=passes +seed=2", "+test=mixed +seed=1", "+test=reset +seed=1"]
