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
if {$corner ni {slow fast}} {
  error "flat_timing: FLAT_CORNER is $corner, not slow or fast"
}
if {$mode ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE is $mode, not func or shift"
}
set tag   [dict get {slow SS fast FF} $corner]
set check [dict get {slow max fast min} $corner]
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

set ::clock_tree_built 1
read_sdc [readable $::env(FLAT_SDC)]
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
# tiles' timing views can't see scan_en. Here the tiles are netlists under
# the same case analysis: with that exception removed, no path from these
# inputs may be timed.
set blocked_failures 0
if {$mode eq "func"} {
  set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  if {[llength $chain_inputs] != 8} {
    error "flat_timing: [llength $chain_inputs] of 8 chain inputs found"
  }
  unset_path_exceptions -from $chain_inputs
  set timed [find_timing_paths -from $chain_inputs -path_delay min_max -group_path_count 10]
  set lines [list "" [format "chain inputs under scan_en = 0: %d timed path(s)" [llength $timed]]]
  foreach path $timed {
    lappend lines [format "%10.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $timed]} {
    set blocked_failures 1
    lappend lines "FAIL: a chain input reaches a register in function mode"
  } else {
    lappend lines "PASS"
  }
  set report [open $::env(FLAT_REPORT) a]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

if {$worst < 0 || $blocked_failures} {
  exit 1
}
