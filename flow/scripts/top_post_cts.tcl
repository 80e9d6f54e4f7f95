# =============================================================================
# top_post_cts.tcl : tile and SRAM trees, balancing, then repair
# =============================================================================

source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] delay_cells.tcl]

# Port budgets against the built tree, then repair. Hold repair at the top
# needs more buffers than the default share of the cell count.
set ::clock_tree_built 1
read_sdc $::env(ABW_SDC_FILE)

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Long band nets get repeaters ahead of timing repair, with the slew margin
# that routing needs.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
