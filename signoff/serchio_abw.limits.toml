# serchio_abw: the top level's limits from the Serchio-ABW specification

kind = "block"
kit  = "asap7"

# planned size of the top's own logic: its estimate of 14,000 cells
cells = 14000

# crossings between the core and ring clocks
[timing]
max_delay_ns = 0.941

# clocks by mode: the first entry that matches binds
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# north edge: shared operand buffer abuts
[[timing.port]]
name      = ["op_*", "fd_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# south edge: drain
[[timing.port]]
name      = ["dr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# west and east edges: passing gradient-reduction bus
[[timing.port]]
name      = ["gr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# west edge: configuration ring on its own clock
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# any other port in function mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5

# the top's share of the 2% static drop, to the tiles' supply pins
[limits]
ir_drop_pct = 1.6

# offset-table SRAM power for the drop analysis
[power]
macro_mw.fakeram7_256x32 = 3.0

# signals on M1 to M7, supply straps up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# sustained rate: one unskipped pair per 272 core cycles
[[goal]]
figure = "bench_cycles_per_pair"
max    = 272

# passing bus: exactly two cycles in every run
[[goal]]
figure = "bench_min_gr_latency_cycles"
min    = 2

[[goal]]
figure = "bench_max_gr_latency_cycles"
max    = 2

# the outline frozen with the RTL: 384.48 x 380.70 um
[[goal]]
figure = "die_area_um2"
max    = 146372
