# =============================================================================
# serchio_abw.toml : sign-off configuration of the top level
# =============================================================================

include = ["signoff/serchio_abw.limits.toml", "signoff/serchio_abw.bumps.toml"]
design  = "designs/serchio_abw.json"

# The build folder of the top's flow (-D work=... for a trial run)
[vars]
work = "build/serchio_abw"

[files]
synth = "$work/results/asap7/serchio_abw/base/1_2_yosys.v"
odb   = "$work/results/asap7/serchio_abw/base/6_final.odb"
gds   = "$work/results/asap7/serchio_abw/base/6_final.gds"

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
# Structure and crossings
# =============================================================================

# Descriptor fields that the interface fixes at zero: the q and k block
# indices are narrower than their fields, and bits 47:35 are reserved.
[[allow]]
what   = "constant_output"
names  = ["fd_data[13]", "fd_data[14]", "fd_data[15]", "fd_data[28]", "fd_data[29]", "fd_data[30]", "fd_data[31]", "fd_data[35]", "fd_data[36]", "fd_data[37]", "fd_data[38]", "fd_data[39]", "fd_data[40]", "fd_data[41]", "fd_data[42]", "fd_data[43]", "fd_data[44]", "fd_data[45]", "fd_data[46]", "fd_data[47]"]
reason = "reserved and unused descriptor bits are zero by definition"

# Ring handshake: the request, the acknowledge and the completion toggle each
# pass two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_config_regs.acknowledge", "u_control.u_config_regs.completion_toggle", "u_control.u_ring_node.request"]
reason = "single-bit handshake signals of the ring-to-core transfer"

[[crossing]]
scheme = "reset"
from   = ["u_control.u_reset.core_reset_n", "u_control.u_reset.ring_reset_n"]
reason = "each reset is released through a synchronizer in the other domain"

# Address, data and read flag stay still from the request until the
# acknowledge, and the read data from the acknowledge until the next request.
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring_node.address", "u_control.u_ring_node.read", "u_control.u_ring_node.data_high_q", "u_control.u_ring_node.data_low_q"]
to     = ["u_control.u_config_regs.address_q", "u_control.u_config_regs.read_q", "u_control.u_config_regs.table_write_data"]
reason = "held by the ring node while its request is raised, captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_config_regs.read_data"]
to     = ["u_control.u_ring_node.response_data_q"]
reason = "held by the core until the next request, captured after the synchronized acknowledge"

# The chain inputs of rows 0 to 7 go straight to the scan inputs of tile row 0
# and are false paths in func, because the tiles' timing views cannot see
# scan_en. The tiles take scan_in only while scan_en is high.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["tile_row[*].tile_col[*].u_tile.scan_in"]
reason = "scan chain inputs, which the tiles ignore while scan_en is held low in func"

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
