# =============================================================================
# acc_port_slack.tcl : worst setup slack of each accumulator-file port
# =============================================================================

# Run inside ORFS:  make ... run RUN_SCRIPT=flow/scripts/acc_port_slack.tcl
#                   PORT_STAGE=4_cts (or 6_final; default 3_3_place_gp)
# The instance prefix is empty in the tile and the tile's path at the top.

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "3_3_place_gp"}]
set sdc [expr {[string match "3*" $stage] ? "2_floorplan.sdc" : "${stage}.sdc"}]
load_design ${stage}.odb $sdc
if {![string match "3*" $stage]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ============================================================================
# Port endpoints
# ============================================================================

# Flat names keep their brackets escaped, so match them by expression.
set all_cells [get_cells -hierarchical *]

proc cells_matching {expression} {
  set found {}
  foreach cell $::all_cells {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "acc_port_slack: nothing matches $expression"
  }
  return $found
}

set entries [cells_matching {u_acc_file\.g_entry.*value_q}]

proc worst {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "acc_port_slack: no path for a port"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORTS_DIR)/acc_port_slack.txt w]
puts $report [format "%-12s %-44s %10s" port path "slack ps"]

# Lane read ports: entry through the 16:1 mux and the L1 logic into L2
for {set lane 0} {$lane < 4} {incr lane} {
  set stage2 [cells_matching "g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.l2_"]
  set slack [worst $entries $stage2]
  puts $report [format "%-12s %-44s %10s" "read $lane" "entry -> lane $lane L2" $slack]
}

# Post read port
set post [cells_matching {u_post\.read_data_q}]
puts $report [format "%-12s %-44s %10s" "read 4" "entry -> post input" [worst $entries $post]]

# Lane write ports: L4 rounding and write select into the entries
for {set lane 0} {$lane < 4} {incr lane} {
  set stage4 [cells_matching "g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\\.l4_"]
  set slack [worst $stage4 $entries]
  puts $report [format "%-12s %-44s %10s" "write $lane" "lane $lane L4 -> entry" $slack]
}

close $report
puts [exec cat $::env(REPORTS_DIR)/acc_port_slack.txt]
