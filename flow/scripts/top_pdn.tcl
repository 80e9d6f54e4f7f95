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

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5

# A 16 um bump pad covers an M9 strap of each rail at this pitch.
add_pdn_stripe -grid core -layer M8 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default cut arrays in the stacks up to M8 stand closer than the layout
# rules allow on V6 and V7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}

# Default cut arrays between M8 and M9 break the gds check, hence the pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Tiles
# =============================================================================

# Each tile's M5 straps are its supply pins; the M8 straps land on them.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells abw_tile \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch {0.114 0.114}

# =============================================================================
# SRAM
# =============================================================================

# The SRAM's rails are on M4, so it gets M5 straps of its own.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}
