# =============================================================================
# top_pdn.tcl : top power grid, tile and SRAM connections
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Band straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4    -offset 1.5

# Landing straps, with centre lines on routing tracks. M6 stays at 0.544 um,
# the widest that the M6 width rule (640 nm across the track) and the width
# table accept. M7 is 0.288 um, the width of the kit's bar cuts on V6, since
# the layout rules want each V6 cut as wide as the M7 above it. The drop
# analysis draws each tile's current from the middle of its supply pins, so
# the M6 pitch puts a strap pair within 0.6 um of every tile row's centre.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.624 -offset 0.352
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.48  -pitch 21.504 -offset 5.024

# Mesh, with an M8 pair astride the centre line of every tile row
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.05  -pitch 5.3    -offset 5.04
add_pdn_stripe -grid core -layer M9 -width 1.92  -spacing 1.08  -pitch 6.0    -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.114 0.114}

# Default cut arrays on V6 stand closer than the layout rules allow, and
# those on V8 break the gds check, hence the pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Tiles
# =============================================================================

# Each tile's M5 straps are its supply pins; the M6 landing straps cross them.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells abw_tile \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch {0.114 0.114}

# =============================================================================
# SRAM
# =============================================================================

# The SRAM's rails are on M4. Its own M5, M6 and M7 straps carry them up to
# the M8 mesh through multi-cut arrays on V6 and V7.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.544 -spacing 0.096 -pitch 2.688 -offset 1.008
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 0.48  -pitch 4.032 -offset 0.8

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.114 0.114}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.114 0.114}
