# =============================================================================
# abw_tile.toml : sign-off configuration of the tile partition
# =============================================================================

include = "signoff/abw_tile.limits.toml"
design  = "designs/abw_tile.json"

[files]
synth = "build/abw_tile/results/asap7/abw_tile/base/1_2_yosys.v"
odb   = "build/abw_tile/results/asap7/abw_tile/base/6_final.odb"
gds   = "build/abw_tile/results/asap7/abw_tile/base/6_final.gds"

# =============================================================================
# Scan
# =============================================================================

# Every clock gate's test enable is compared with scan_en held at 0.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/abw_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/abw_tile.sdc"]

# =============================================================================
# Power
# =============================================================================

# The full-rate schedule run keeps the lanes busy every cycle, as the top's
# sustained workload does.
[power]
workload = "test=tile_schedule"

# =============================================================================
# Port budgets
# =============================================================================

# The split of each one-hop path between the top and the tile is derived in
# the tile's SDC.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.025, 0.560]
output_ns = [0.0, 0.460]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Inputs arrive no earlier than 25 ps in every mode, 0.25% of the shift period.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.25, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5
