# Ithaca-FPA force tile, 1.125 GHz speed grade: targets of the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Compute clock of the grade: 1.125 GHz, period rounded down to 888 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline of release 1.0, unchanged: 85.56 x 112.344 um, 60% utilization
[[goal]]
figure = "die_area_um2"
max = 9612.2
