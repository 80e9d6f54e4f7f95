# =============================================================================
# acc_port_slack.tcl : accumulator-file port slack from tile sign-off
# =============================================================================

set mode $::env(SIGNOFF_MODE)
set run  $::env(PORT_RUN)
if {$mode ne "func"} {
  error "acc_port_slack: SIGNOFF_MODE is $mode, not func"
}
if {$run eq ""} {
  error "acc_port_slack: PORT_RUN names no run"
}

proc readable {path} {
  if {![file readable $path]} {
    error "acc_port_slack: cannot read $path"
  }
  return $path
}

# =============================================================================
# Corners and netlist
# =============================================================================

suppress_msg 1212
define_corners SS TT FF

foreach corner {SS TT FF} {
  set libraries $::env(LIBERTY_$corner)
  if {[llength $libraries] == 0} {
    error "acc_port_slack: LIBERTY_$corner lists no library"
  }
  foreach library $libraries {
    if {![string match "*_${corner}_*" [file tail $library]]} {
      error "acc_port_slack: $library is not an $corner library"
    }
    read_liberty -corner $corner [readable $library]
  }
}

read_verilog [readable $::env(PORT_NETLIST)]
link_design -no_black_boxes abw_tile

# Sign-off writes '*DIVIDER |' when flat names hold a slash, and the reader
# has to split names the same way.
foreach corner {SS TT FF} {
  set spef [readable $::env(PORT_PARASITICS)/$corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
read_sdc [readable $::env(PORT_SDC)]
set_propagated_clock [all_clocks]

# =============================================================================
# Port start and end points
# =============================================================================

# The netlist is flat and keeps escaped brackets in its names, so registers
# are matched by expression on names with the escapes removed.
proc plain {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

set registers [all_registers -cells]
set cells     [get_cells *]

proc registers_matching {expression {pool registers}} {
  set found {}
  foreach cell [set ::$pool] {
    if {[regexp $expression [plain $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "acc_port_slack: nothing in $pool matches $expression"
  }
  return $found
}

# Every entry flop and its clock gate. A write lands in both: the data at
# the flop and the write decode at the gate's enable.
set entries [registers_matching {^u_acc_file\.g_entry\[[0-9]+\]\.value_q}]
set gates   [registers_matching {^u_acc_file\.g_entry\[[0-9]+\]\.u_gate\.} cells]
if {[llength $entries] != 16 * 32 || [llength $gates] != 16} {
  error "acc_port_slack: [llength $entries] entry flops and [llength $gates] gates, not 512 and 16"
}

# Scan hops also join the entries to the lanes, so a port's paths end on
# data pins only: D of a flop and the enable of a clock gate.
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {D ENA}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each port is the set of paths between the entries and the one unit that
# owns it, because no other path joins the two.
set ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_registers [registers_matching "^g_lane\\\[$lane\\\]\\.u_lane\\."]
  dict set ports "read $lane" [list $entries [data_pins $lane_registers]]
}
dict set ports "read 4" [list $entries [data_pins [registers_matching {^u_post\.}]]]
set entry_pins [data_pins [concat $entries $gates]]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_registers [registers_matching "^g_lane\\\[$lane\\\]\\.u_lane\\."]
  dict set ports "write $lane" [list $lane_registers $entry_pins]
}

# =============================================================================
# Worst path of each port and check
# =============================================================================

set checks {
  setup SS max
  hold  FF min
  hold  TT min
}

set rows     {}
set negative 0
dict for {port ends} $ports {
  lassign $ends from to
  foreach {check corner delay} $checks {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
                 -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "acc_port_slack: no $check path at $corner for port $port"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    if {$slack eq "" || ![string is double $slack]} {
      error "acc_port_slack: port $port has an unconstrained $check path at $corner"
    }
    if {$slack < 0} {
      incr negative
    }
    lappend rows [list $port $check $corner [format "%.1f" $slack] \
                    [plain [get_property $worst startpoint]] [plain [get_property $worst endpoint]]]
  }
}

# =============================================================================
# Table
# =============================================================================

set headings {Port Check Corner {Slack (ps)} Startpoint Endpoint}
set widths {}
foreach heading $headings {
  lappend widths [string length $heading]
}
foreach row $rows {
  set column 0
  foreach cell $row {
    if {$column >= 4} {
      set cell "``$cell``"
    }
    lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
    incr column
  }
}

proc table_line {cells widths} {
  set line ""
  foreach cell $cells width $widths {
    append line [format "%-*s  " $width $cell]
  }
  return "   [string trimright $line]"
}

set rule {}
foreach width $widths {
  lappend rule [string repeat = $width]
}

set table_file $::env(PORT_TABLE)
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table ".. Generated by flow/scripts/acc_port_slack.tcl (make acc-ports) from the"
puts $table "   sign-off netlist and parasitics of run $run. Edits are overwritten."
puts $table ""
puts $table ".. table:: Accumulator-file ports, run $run, mode func"
puts $table ""
puts $table [table_line $rule $widths]
puts $table [table_line $headings $widths]
puts $table [table_line $rule $widths]
foreach row $rows {
  lassign $row port check corner slack start end
  puts $table [table_line [list $port $check $corner $slack "``$start``" "``$end``"] $widths]
}
puts $table [table_line $rule $widths]
close $table
puts [exec cat $table_file]

# =============================================================================
# README summary
# =============================================================================

# The README holds the worst slack of each port between two marker lines,
# which this script rewrites.
if {[info exists ::env(PORT_README)]} {
  set begin "<!-- acc-ports begin: written by flow/scripts/acc_port_slack.tcl -->"
  set end   "<!-- acc-ports end -->"
  set summary [dict create]
  foreach row $rows {
    lassign $row port check corner slack
    dict set summary $port "$check $corner" $slack
  }
  set lines [list $begin "" "Worst slack of each accumulator-file port in ps, from run $run (ports 0 to 3 are the lanes', read port 4 the post unit's):" "" \
    "| Port | Setup, SS | Hold, FF | Hold, TT |" "|---|---|---|---|"]
  foreach port [dict keys $summary] {
    set cells [dict get $summary $port]
    lappend lines "| $port | [dict get $cells {setup SS}] | [dict get $cells {hold FF}] | [dict get $cells {hold TT}] |"
  }
  lappend lines "" $end
  set handle [open $::env(PORT_README)]
  set text [read $handle]
  close $handle
  set first [string first $begin $text]
  set last  [string first $end $text]
  if {$first < 0 || $last < $first} {
    error "acc_port_slack: $::env(PORT_README) has no acc-ports marker lines"
  }
  set text "[string range $text 0 [expr {$first - 1}]][join $lines \n][string range $text [expr {$last + [string length $end]}] end]"
  set handle [open $::env(PORT_README) w]
  puts -nonewline $handle $text
  close $handle
}

if {$negative} {
  error "acc_port_slack: $negative port checks with negative slack"
}
