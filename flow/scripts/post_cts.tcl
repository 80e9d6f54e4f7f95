# =============================================================================
# post_cts.tcl : leaf balancing, port budgets, then repair
# =============================================================================

source [file join [file dirname [info script]] tile_clock_balance.tcl]
source [file join [file dirname [info script]] delay_cells.tcl]

# The SDC_FILE variable is gone by this step, so the flow passes its own copy
# of the path. Read again with the tree built, the SDC counts the port budgets
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ABW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
