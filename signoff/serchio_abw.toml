# =============================================================================
# serchio_abw.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/serchio_abw.limits.toml", "signoff/serchio_abw.bumps.toml"]
design  = "designs/serchio_abw.json"

[files]
synth = "build/serchio_abw/results/asap7/serchio_abw/base/1_2_yosys.v"
odb   = "build/serchio_abw/results/asap7/serchio_abw/base/6_final.odb"
gds   = "build/serchio_abw/results/asap7/serchio_abw/base/6_final.gds"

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
sdc  = ["flow/constraints/serchio_abw.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/serchio_abw.sdc"]

# =============================================================================
# Macros
# =============================================================================

# Hardened tile, from its own run
[[macro]]
name = "abw_tile"
lef  = "build/abw_tile/views/abw_tile.lef"
gds  = "build/abw_tile/results/asap7/abw_tile/base/6_final.gds"
lib  = { slow = "build/abw_tile/views/abw_tile_slow.lib", typical = "build/abw_tile/views/abw_tile_typical.lib", fast = "build/abw_tile/views/abw_tile_fast.lib" }

# Offset-table SRAM, with a model that writes instead of ORing
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
