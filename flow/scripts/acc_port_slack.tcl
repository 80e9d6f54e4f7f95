# =============================================================================
# acc_port_slack.tcl : worst setup slack of each accumulator-file port
# =============================================================================

# Run inside ORFS:  make ... run RUN_SCRIPT=flow/scripts/acc_port_slack.tcl
#                   PORT_STAGE=4_cts (or 6_final; default 3_3_place_gp)
# or on sign-off's netlist and slow parasitics (make acc-ports).
# The instance prefix is empty in the tile and the tile's path at the top.

if {[info exists ::env(PORT_NETLIST)]} {
  suppress_msg 1212
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  foreach library [get_libs asap7sc7p5t_*] {
    if {![string match "*_SS_*" [get_name $library]]} {
      error "acc_port_slack: [get_name $library] is not a slow-corner library"
    }
  }
  read_verilog $::env(PORT_NETLIST)
  link_design -no_black_boxes abw_tile

  # Sign-off writes '*DIVIDER |' when flat names hold a slash, and the
  # reader has to split names the same way.
  if {![file readable $::env(PORT_SPEF)]} {
    error "acc_port_slack: cannot read $::env(PORT_SPEF)"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PORT_SPEF)] 1]
  read_spef $::env(PORT_SPEF)
  sta::set_path_divider /

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
  set_propagated_clock [all_clocks]
  set report_file $::env(PORT_REPORT)
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  set stage [expr {[info exists ::env(PORT_STAGE)] ? $::env(PORT_STAGE) : "3_3_place_gp"}]
  set sdc [expr {[string match "3*" $stage] ? "2_floorplan.sdc" : "${stage}.sdc"}]
  load_design ${stage}.odb $sdc
  if {![string match "3*" $stage]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  set report_file $::env(REPORTS_DIR)/acc_port_slack.txt
}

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
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < 0} {
    incr ::negative
  }
  return [format "%.1f" $slack]
}

set negative 0
file mkdir [file dirname $report_file]
set report [open $report_file w]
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
puts [exec cat $report_file]

if {$negative} {
  error "acc_port_slack: $negative port(s) with negative slack"
}
