# =============================================================================
# eco_vt_swap.tcl : last setup repair by threshold-voltage swaps
# =============================================================================

# Runs on the filled database after a first final report. A swap between Vt
# flavors keeps the cell's footprint and pins, so the routing stands and only
# the final report and the GDS are written again. The resizer's own Vt move
# crashes on a routed database without global-route data, so the swaps are
# made here, cell by cell on the worst path.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(ABW_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics from the final report before the swaps. Extraction in this
# session would drop the router's patches from the database written below.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set margin 3.0
set db     [ord::get_db]
set block  [ord::get_db_block]

report_worst_slack -max -digits 1
for {set round 0} {$round < 20} {incr round} {
  set path  [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    break
  }
  set swapped 0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} {
      continue
    }
    set master [$db findMaster $faster]
    if {$master eq "NULL"} {
      continue
    }
    puts [format "eco_vt_swap: %-50s %s -> %s" [$inst getName] $name $faster]
    $inst swapMaster $master
    incr swapped
  }
  # What swaps cannot mend is left to sign-off to report.
  if {$swapped == 0} {
    puts "eco_vt_swap: worst path at $slack ps has no cell left to swap"
    break
  }
}
report_worst_slack -max -digits 1

# =============================================================================
# Hold
# =============================================================================

# The same footprint-keeping swap, the other way: a data-path cell of the
# worst hold path moves to a slower Vt when its own setup slack keeps the
# setup margin. Sequential cells stay, so no launch or capture clock moves.
set hold_margin 1.0
set tried [dict create]
report_worst_slack -min -digits 1
for {set round 0} {$round < 400} {incr round} {
  set path  [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set slack [get_property $path slack]
  if {$slack >= $hold_margin} {
    break
  }
  set swapped 0
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
      continue
    }
    set old_master [$inst getMaster]
    if {[$old_master isSequential]} {
      continue
    }
    set name [$old_master getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] &&
        ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
      continue
    }
    set master [$db findMaster $slower]
    if {$master eq "NULL"} {
      continue
    }
    dict set tried [$inst getName] 1
    $inst swapMaster $master
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    if {$output ne "" && [get_property $output slack_max] < $margin} {
      $inst swapMaster $old_master
      continue
    }
    puts [format "eco_vt_swap: hold %-44s %s -> %s" [$inst getName] $name $slower]
    incr swapped
    break
  }
  if {$swapped == 0} {
    puts "eco_vt_swap: worst hold path at $slack ps has no cell left to swap"
    break
  }
}
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
