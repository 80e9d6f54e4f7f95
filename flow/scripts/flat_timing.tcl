# =============================================================================
# flat_timing.tcl : top and tiles timed flat at one corner
# =============================================================================

set tile_cell  abw_tile
set top_cell   serchio_abw
set path_count 10

proc readable {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

# Sign-off writes '*DIVIDER |' when flat names hold a slash, and the reader
# has to split names the same way.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [readable $spef]] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

set corner $::env(FLAT_CORNER)
set mode   $::env(SIGNOFF_MODE)
if {$corner ni {slow typical fast}} {
  error "flat_timing: FLAT_CORNER is $corner, not slow, typical or fast"
}
if {$mode ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE is $mode, not func or shift"
}
set tag   [dict get {slow SS typical TT fast FF} $corner]
set check [dict get {slow max typical min fast min} $corner]
file mkdir [file dirname $::env(FLAT_REPORT)]

# =============================================================================
# Netlists
# =============================================================================

suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty [readable $library]
}
foreach library [get_libs asap7sc7p5t_*] {
  if {![string match "*_${tag}_*" [get_name $library]]} {
    error "flat_timing: [get_name $library] is not a $corner library"
  }
}
if {[llength [get_lib_cells -quiet */$tile_cell]]} {
  error "flat_timing: a Liberty view of $tile_cell is loaded, which would hide its netlist"
}

read_verilog [readable $::env(FLAT_TILE_NETLIST)]
read_verilog [readable $::env(FLAT_TOP_NETLIST)]
link_design -no_black_boxes $top_cell

set tiles [get_cells -quiet -filter "ref_name == $tile_cell" *]
if {[llength $tiles] == 0} {
  error "flat_timing: no instance of $tile_cell in $top_cell"
}

# =============================================================================
# Parasitics
# =============================================================================

# The top goes first. For a net that crosses a tile's edge, OpenSTA joins the
# tile's segment to the top's only when the tile's SPEF is read after it, and
# otherwise keeps a single segment.
set top_spef  $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)

proc read_levels {} {
  read_parasitics $::top_spef
  foreach tile $::tiles {
    read_parasitics $::tile_spef -path [get_full_name $tile]
  }
}

read_levels

report_parasitic_annotation > $::env(FLAT_REPORT).annotation
set channel [open $::env(FLAT_REPORT).annotation]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no annotation count in $::env(FLAT_REPORT).annotation"
}

# Dangling outputs and the like stay unannotated. A copy whose SPEF matched
# nothing would add about a sixteenth of all cells.
set cell_count [llength [get_cells -hierarchical *]]
if {$unannotated > 0.02 * $cell_count} {
  error "flat_timing: $unannotated of $cell_count drivers have no parasitics"
}

# =============================================================================
# Constraints
# =============================================================================

# The top's SDC times its ports against the register nearest the mean clock
# arrival of the top's own registers: in sign-off, in the flow and in the
# timing views that an integrator reads, the tiles are views and their
# registers are not seen. Here the tiles' registers are in the netlist, and
# at_mean_arrival would count them in, which moved the reference by 12 ps
# of hold at FF (run top-route-4) and 6.4 ps of setup at SS (run
# top-route-5). The report names the reference and both counts. The SDC
# calls top_mean_arrival where it is defined, so the ports here are timed
# against the same reference as everywhere else.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set prefixes [lmap tile $::tiles {string cat [get_full_name $tile] /}]
  set own [dict create]
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $pin_name] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set own $pin $corners
    }
  }
  if {[dict size $own] == 0} {
    error "flat_timing: $name reaches none of the top's own registers"
  }
  set sums [dict create]
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict size $own]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {[llength $ranked] == 0} {
    error "flat_timing: $name reaches the top's registers only inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  lappend ::top_references [format "%s: %s, %.1f ps from the mean of %d top registers (%d in all)" \
    $name $label [sta::time_sta_ui $off] [dict size $own] [dict size $pins]]
  return [list -clock $name -reference_pin $pin]
}

set ::top_references {}
set ::clock_tree_built 1
read_sdc [readable $::env(FLAT_SDC)]
if {[llength $::top_references] != 2} {
  error "flat_timing: the SDC took [llength $::top_references] port references from top_mean_arrival, 2 expected"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  error "flat_timing: the SDC defines no clock"
}

# The SDC sets the port loads after the parasitics were read, and those
# loads are timed only once the parasitics are read again.
read_levels

# =============================================================================
# Report
# =============================================================================

set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set count [sta::endpoint_violation_count $check]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  error "flat_timing: no constrained path found"
}

set check_name [dict get {max setup min hold} $check]
set worst_paths [lrange [find_timing_paths -path_delay $check -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]

set lines {}
lappend lines "flat $top_cell with [llength $tiles] $tile_cell netlists   corner $corner   mode $mode"
lappend lines "parasitics: $top_spef, and $tile_spef under each tile"
lappend lines "drivers: $unannotated unannotated, $partial partially annotated, of $cell_count cells"
foreach reference $::top_references {
  lappend lines "port reference $reference"
}
lappend lines ""
lappend lines [format "%-8s %12s %12s %10s" check "worst ps" "TNS ps" failing]
lappend lines [format "%-8s %12.1f %12.1f %10d" $check_name $worst $total $count]
lappend lines ""
lappend lines [format "%10s  %s" "slack ps" "startpoint -> endpoint"]
foreach path $worst_paths {
  lappend lines [format "%10.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
lappend lines ""
lappend lines [expr {$worst < 0 ? "FAIL: $check_name slack below zero at $count endpoint(s)" : "PASS"}]

set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

sta::redirect_file_append_begin $::env(FLAT_REPORT)
sta::report_path_ends $worst_paths
sta::redirect_file_end

# =============================================================================
# Chain inputs in function mode
# =============================================================================

# The SDC makes the chain inputs into the tiles false in func, since the
# tiles' timing views can't see scan_en. The timer can't see it either: case
# analysis on a scan flop's SE leaves its SI arcs timed. The proof is
# structural instead, on the flat netlists: with that exception removed,
# every path from these inputs must end at the SI pin of a scan flop whose
# SE pin the case analysis holds at 0. Such a flop captures D, so nothing
# launched at a chain input reaches a register's state in function mode.
# In shift mode the same paths must all fail that test (SE held at 1), which
# shows in every run that the test tells the two apart.
proc chain_input_proof {mode} {
  set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  if {[llength $chain_inputs] != 8} {
    error "flat_timing: [llength $chain_inputs] of 8 chain inputs found"
  }
  if {$mode eq "func"} {
    unset_path_exceptions -from $chain_inputs
  }
  set limit 2000
  set timed [find_timing_paths -from $chain_inputs -path_delay min_max -group_path_count $limit \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $timed] >= $limit} {
    error "flat_timing: $limit or more paths from the chain inputs, the proof is undecided"
  }
  set held 0
  set live 0
  set other {}
  set endpoints [dict create]
  foreach path $timed {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [get_full_name [get_property $path startpoint]]
  }
  dict for {end_name start_name} $endpoints {
    set pin  [get_pins $end_name]
    set cell [get_cells -quiet -of_objects $pin]
    set kind other
    if {$cell ne "" && [get_property $pin lib_pin_name] eq "SI"
        && [string match SDFH* [get_property $cell ref_name]]} {
      set enable [get_pins -quiet [get_full_name $cell]/SE]
      if {[llength $enable] != 1} {
        error "flat_timing: no SE pin on [get_full_name $cell]"
      }
      set value [sta::pin_sim_logic_value $enable]
      set kind [expr {$value eq "0" ? "held" : ($value eq "1" ? "live" : "other")}]
    }
    if {$kind eq "held"} {
      incr held
    } elseif {$kind eq "live"} {
      incr live
    } else {
      lappend other "$start_name -> $end_name"
    }
  }
  set total [dict size $endpoints]
  set lines [list "" [format "chain inputs, mode %s: %d endpoint(s) timed, %d at a scan input with SE held at 0, %d with SE at 1, %d elsewhere" \
                        $mode $total $held $live [llength $other]]]
  foreach item [lrange $other 0 9] {
    lappend lines "  elsewhere: $item"
  }
  if {$total == 0} {
    lappend lines "FAIL: no path from the chain inputs was found, so the proof has nothing to judge"
    set failed 1
  } elseif {$mode eq "func" && ($held != $total)} {
    lappend lines "FAIL: a chain input reaches a register other than through a held scan input in function mode"
    set failed 1
  } elseif {$mode eq "shift" && ($live != $total)} {
    lappend lines "FAIL: in shift mode the proof's test does not find every chain entry live"
    set failed 1
  } else {
    lappend lines "PASS"
    set failed 0
  }
  set report [open $::env(FLAT_REPORT) a]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  return $failed
}

set blocked_failures [chain_input_proof $mode]

if {$worst < 0 || $blocked_failures} {
  exit 1
}
