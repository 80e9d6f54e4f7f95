# =============================================================================
# clock_report.tcl : clock insertion, skew and slew at one corner
# =============================================================================

set slew_limit        60
set skew_fraction     0.05
set skew_floor        30
set tile_offset_limit 30
set tile_cell         abw_tile

proc readable {path} {
  if {![file readable $path]} {
    error "clock_report: cannot read $path"
  }
  return $path
}

set corner $::env(CLOCK_CORNER)
set mode   $::env(SIGNOFF_MODE)
set tag    [dict get {slow SS typical TT fast FF} $corner]
if {$mode ni {func shift}} {
  error "clock_report: SIGNOFF_MODE is $mode, not func or shift"
}

# =============================================================================
# Design and parasitics
# =============================================================================

suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty [readable $library]
}
foreach library [get_libs asap7sc7p5t_*] {
  if {![string match "*_${tag}_*" [get_name $library]]} {
    error "clock_report: [get_name $library] is not a $corner library"
  }
}

read_db [readable $::env(CLOCK_ODB)]
set block [ord::get_db_block]

# Sign-off writes '*DIVIDER |' when flat names hold a slash, and the reader
# has to split names the same way.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [readable $spef]] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "[file tail $spef]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc [readable $::env(CLOCK_SDC)]
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] == 0} {
  error "clock_report: the SDC defines no clock"
}

# =============================================================================
# Clock sinks
# =============================================================================

# A register's latency is taken midway between its early and late arrival
# of the rising edge, as for the port budgets.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "clock_report: no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_macro {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

# Before the tree, the clock port drives registers or clock gates directly.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      set cell [get_lib_cells */[$master getName]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        error "clock_report: [get_full_name $source] drives [$master getName] directly, so no clock tree is built"
      }
    }
  }
}

# =============================================================================
# Registers by clock
# =============================================================================

set lines {}
set failures 0
lappend lines "level [$block getName]   corner $corner   mode $mode   parasitics $parasitics"
lappend lines ""
lappend lines [format "%-10s %9s %8s %8s %8s %8s %8s %8s %8s  %s" \
  clock registers "min ps" "mean ps" "max ps" "skew ps" "limit" "slew ps" "limit" result]

set macro_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set worst_slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    if {[is_macro $pin]} {
      lappend macro_pins [list $pin $name]
    } else {
      lappend latencies [latency $pin]
    }
  }
  if {[llength $latencies] == 0} {
    error "clock_report: clock $name reaches no register"
  }

  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest   [tcl::mathfunc::max {*}$latencies]
  set mean     [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew     [expr {$latest - $earliest}]
  set mean_latency($name) $mean

  set over {}
  set skew_limit -
  if {$mode eq "func"} {
    set skew_limit [expr {max($skew_fraction * [get_property $clock period], $skew_floor)}]
    if {$skew > $skew_limit} {
      lappend over skew
    }
    set skew_limit [format %.1f $skew_limit]
  }
  set slew_bound -
  if {$corner eq "typical"} {
    set slew_bound $slew_limit
    if {$worst_slew > $slew_limit} {
      lappend over slew
    }
  }
  if {[llength $over]} {
    incr failures
  }
  lappend lines [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f %8s %8.1f %8s  %s" \
    $name [llength $latencies] $earliest $mean $latest $skew $skew_limit $worst_slew $slew_bound \
    [expr {[llength $over] ? "FAIL $over" : "pass"}]]
}

# =============================================================================
# Hard macros
# =============================================================================

source [file join [file dirname [info script]] tile_insertion.tcl]

# Every hard macro must be reached by a clock.
set clocked {}
foreach entry $macro_pins {
  dict set clocked [get_full_name [get_cells -of_objects [lindex $entry 0]]] 1
}
foreach cell [get_cells *] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] && ![dict exists $clocked [get_full_name $cell]]} {
    error "clock_report: no clock reaches the macro [get_full_name $cell]"
  }
}

if {[llength $macro_pins]} {
  lappend lines ""
  lappend lines [format "%-44s %-8s %8s %8s %8s %8s %8s %8s %8s  %s" \
    "macro clock pin" clock "pin ps" "slew ps" "tree min" "tree max" "internal" "top mean" "offset" result]
}

foreach entry $macro_pins {
  lassign $entry pin clock_name
  set cell     [get_cells -of_objects $pin]
  set arrival  [latency $pin]
  set slew     [get_property $pin slew_max]
  set columns  [list - - - - -]
  set over     {}
  if {$corner eq "typical" && $slew > $slew_limit} {
    lappend over slew
  }

  if {[get_property $cell ref_name] eq $tile_cell} {
    set library [get_property [get_lib_cells -of_objects $cell] filename]
    lassign [tree_insertion $library [get_property $pin lib_pin_name]] tree_min tree_max
    set internal [expr {$arrival + ($tree_min + $tree_max) / 2.0}]
    set offset   [expr {$internal - $mean_latency($clock_name)}]
    if {abs($offset) > $tile_offset_limit} {
      lappend over offset
    }
    set columns [list [format %.1f $tree_min] [format %.1f $tree_max] [format %.1f $internal] \
      [format %.1f $mean_latency($clock_name)] [format %+.1f $offset]]
  }
  if {[llength $over]} {
    incr failures
  }
  lappend lines [format "%-44s %-8s %8.1f %8.1f %8s %8s %8s %8s %8s  %s" \
    [get_full_name $pin] $clock_name $arrival $slew {*}$columns \
    [expr {[llength $over] ? "FAIL $over" : "pass"}]]
}

# =============================================================================
# Report
# =============================================================================

lappend lines ""
lappend lines "limits: skew max(5% of period, $skew_floor ps) in func, clock-pin slew $slew_limit ps at typical, tile offset $tile_offset_limit ps"
lappend lines "[expr {$failures ? "FAIL" : "PASS"}]: $failures row(s) over a limit"

file mkdir [file dirname $::env(CLOCK_REPORT)]
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$failures} {
  exit 1
}
