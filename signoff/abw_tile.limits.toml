# abw_tile: the tile partition's limits from the Serchio-ABW specification

kind = "block"
kit  = "asap7"

# planned size: the tile's estimate of 26,000 cells
cells = 26000

# core clock at SS; scan shift at 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# the tile's share of the 2% static drop
[limits]
ir_drop_pct = 0.4

# tiles route on M1 to M5 only
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# the outline frozen with the RTL: 88.56 x 73.44 um, sized at 58% utilization
[[goal]]
figure = "die_area_um2"
max    = 6503.85
