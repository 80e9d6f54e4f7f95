# =============================================================================
# hold_gap.tcl : flow against sign-off hold slack by endpoint
# =============================================================================

set window 60
set listed 10
set views  {signoff extraction global_route placement}

proc readable {path} {
  if {![file readable $path]} {
    error "hold_gap: cannot read $path"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "hold_gap: $name is not set"
  }
  return $::env($name)
}

set level   [setting HOLD_GAP_LEVEL]
set corner  [setting HOLD_GAP_CORNER]
set mode    [setting SIGNOFF_MODE]
set results [setting HOLD_GAP_RESULTS]
set signoff [setting HOLD_GAP_SIGNOFF]
set report  [setting HOLD_GAP_REPORT]
if {$level ni {abw_tile serchio_abw}} {
  error "hold_gap: HOLD_GAP_LEVEL is $level, not abw_tile or serchio_abw"
}
if {$corner ni {typical fast}} {
  error "hold_gap: HOLD_GAP_CORNER is $corner, not typical or fast"
}
if {$mode ni {func shift}} {
  error "hold_gap: SIGNOFF_MODE is $mode, not func or shift"
}
set tag [dict get {typical TT fast FF} $corner]
set script [file normalize [info script]]
set sdc    [file normalize [file join [file dirname $script] .. constraints $level.sdc]]

# Sign-off times its own copy of the layout, whose names its parasitics
# follow. Its final.v joins some port nets by assign statements, and those
# nets lose their parasitics when the netlist is read back.
set sources [dict create \
  signoff      [list $signoff/layout/final.odb $signoff/parasitics/$tag.spef] \
  extraction   [list $results/6_final.odb $results/6_final.spef] \
  global_route [list $results/5_1_grt.odb] \
  placement    [list $results/4_cts.odb]]

# The tree builder escapes the slashes in its names, and sign-off's copy of
# the layout drops the escapes.
proc plain {name} {
  string map {\\ {}} $name
}

# =============================================================================
# One view
# =============================================================================

# OpenROAD holds one database a session, so each view is timed in a session
# of its own, which writes its endpoints' hold slack beside the report.
if {[info exists ::env(HOLD_GAP_VIEW)]} {
  set view $::env(HOLD_GAP_VIEW)

  # Libraries
  suppress_message STA 1212
  foreach library [setting LIBERTY] {
    read_liberty [readable $library]
  }
  set cell_libraries [get_libs -quiet asap7sc7p5t_*]
  if {[llength $cell_libraries] == 0} {
    error "hold_gap: LIBERTY holds no standard-cell library"
  }
  foreach library $cell_libraries {
    if {![string match "*_${tag}_*" [get_name $library]]} {
      error "hold_gap: [get_name $library] is not a $corner library"
    }
  }
  foreach library [setting LIBERTY] {
    if {[regexp {_(slow|typical|fast)\.lib$} $library -> named] && $named ne $corner} {
      error "hold_gap: $library is not a $corner view"
    }
  }

  # Layout
  read_db [readable [lindex [dict get $sources $view] 0]]
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "hold_gap: the $view view holds [$block getName], not $level"
  }

  # Sign-off writes '*DIVIDER |' when flat names hold a slash, and the
  # reader has to split names the same way.
  proc read_parasitics {spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} [readable $spef]] 1]
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  }

  proc load_parasitics {view} {
    switch $view {
      signoff - extraction {
        read_parasitics [lindex [dict get $::sources $view] 1]
      }
      global_route {
        estimate_parasitics -global_routing
      }
      placement {
        estimate_parasitics -placement
      }
    }
  }

  # Estimates as the flow made them
  if {$view eq "global_route" && ![grt::have_routes]} {
    error "hold_gap: [lindex [dict get $sources $view] 0] holds no global route guides"
  }
  if {$view in {global_route placement}} {
    source [readable [setting FLOW_HOME]/platforms/asap7/setRC.tcl]
    if {$view eq "placement"} {
      set_wire_rc -clock -layer M5
    }

    # A net takes the clock wire estimate only once it is known as a clock,
    # and the SDC picks its port reference from the parasitics it finds.
    # Stand-in clocks on the clock ports come first, and the SDC's clocks
    # replace them.
    set clock_ports {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_ports [$bterm getName]
      }
    }
    if {[llength $clock_ports] == 0} {
      error "hold_gap: no clock port in [lindex [dict get $sources $view] 0]"
    }
    foreach port $clock_ports {
      create_clock -name standin_$port -period 1000 [get_ports $port]
    }
    set_propagated_clock [all_clocks]
  }

  load_parasitics $view

  # Constraints
  set ::clock_tree_built 1
  read_sdc [readable $sdc]
  if {[llength [all_clocks]] == 0} {
    error "hold_gap: the SDC defines no clock"
  }
  foreach clock [all_clocks] {
    if {[string match standin_* [get_name $clock]]} {
      error "hold_gap: the SDC defines no clock on [string range [get_name $clock] 8 end]"
    }
  }
  set_propagated_clock [all_clocks]

  # The SDC sets the port loads after the parasitics were read, and those
  # loads are timed only once the parasitics are loaded again.
  load_parasitics $view

  # Annotation. The tree builder's dummy loads drive no net, and a few tile
  # outputs at the array's edge drive a net with no load. The timer still
  # counts those drivers, which no delay depends on, so they are left out.
  proc loads {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing [dict create]
  set idle 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      dict set missing $section {}
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [loads $pin] == 0} {
        incr idle
      } else {
        dict lappend missing $section $name
      }
    }
  }
  if {[dict size $missing] != 2} {
    error "hold_gap: no annotation count in the $view view"
  }
  dict for {section names} $missing {
    if {[llength $names]} {
      error "hold_gap: [llength $names] $section driver(s) in the $view view,\
        among them [lrange $names 0 4]"
    }
  }

  # Port references
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend references [plain [string map {, { }} $key]]
  }
  if {[llength $references] == 0} {
    error "hold_gap: the SDC took no port reference from the clock tree in the $view view"
  }

  # Endpoints
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set name [plain [get_full_name [get_property $path endpoint]]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "hold_gap: no hold endpoint in the $view view"
  }

  # Cells with signal pins, to tell parasitics apart from later changes to
  # the netlist
  set logical [dict create]
  set cells   [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $logical $master]} {
      set signals 0
      foreach term [[$inst getMaster] getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
      }
      dict set logical $master [expr {$signals > 0}]
    }
    if {[dict get $logical $master]} {
      dict set cells [plain [$inst getName]] $master
    }
  }

  set channel [open $report.$view w]
  puts $channel [dict create references $references idle $idle cells $cells slacks $slacks]
  close $channel
  exit 0
}

# =============================================================================
# Inputs
# =============================================================================

readable $sdc
dict for {view files} $sources {
  foreach file $files {
    readable $file
  }
}
foreach file [setting LIBERTY] {
  readable $file
}
file mkdir [file dirname $report]

# =============================================================================
# Views
# =============================================================================

set timed [dict create]
foreach view $views {
  set log $report.$view.log
  file delete $report.$view
  puts "hold_gap: timing the $view view"
  set ::env(HOLD_GAP_VIEW) $view
  set failed [catch {
    exec openroad -no_splash -threads [sta::thread_count] -exit $script >& $log
  }]
  unset ::env(HOLD_GAP_VIEW)
  if {$failed || ![file exists $report.$view]} {
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set cause [lsearch -inline -regexp $lines {^(Error|\[ERROR)}]
    if {$cause eq ""} {
      set cause [lindex $lines end]
    }
    error "hold_gap: the $view view failed ($log): $cause"
  }
  set channel [open $report.$view]
  dict set timed $view [read $channel]
  close $channel
}

# =============================================================================
# Differences
# =============================================================================

# Endpoints within the window in any view
set selected [dict create]
dict for {view result} $timed {
  dict for {name slack} [dict get $result slacks] {
    if {$slack < $window} {
      dict set selected $name 1
    }
  }
}
if {[dict size $selected] == 0} {
  error "hold_gap: no endpoint has less than $window ps of hold slack in any view"
}

# The ranks count from the most optimistic end: 1% of the endpoints are more
# optimistic than the 1% column.
proc ranked {values share} {
  set index [expr {max(0, int(ceil($share * [llength $values])) - 1)}]
  lindex $values $index
}

set reference [dict get $timed signoff slacks]
set final     [dict get $timed signoff cells]
set summary {}
set listings {}
dict for {view result} $timed {
  if {$view eq "signoff"} continue
  set slacks [dict get $result slacks]
  set rows {}
  set unmatched 0
  foreach name [dict keys $selected] {
    if {![dict exists $reference $name] || ![dict exists $slacks $name]} {
      incr unmatched
      continue
    }
    set flow   [dict get $slacks $name]
    set signed [dict get $reference $name]
    lappend rows [list [expr {$flow - $signed}] $signed $flow $name]
  }
  if {[llength $rows] == 0} {
    error "hold_gap: no selected endpoint is timed both in the $view view and by sign-off"
  }
  set rows [lsort -real -decreasing -index 0 [lsort -index 3 $rows]]
  set differences [lmap row $rows {lindex $row 0}]
  lappend summary [format "%-13s %9d %9d %8.1f %8.1f %8.1f %8.1f" $view [llength $rows] $unmatched \
    [lindex $differences 0] [ranked $differences 0.01] [ranked $differences 0.05] \
    [ranked $differences 0.5]]

  lappend listings ""
  if {[lindex $differences 0] <= 0} {
    lappend listings "No endpoint is optimistic in the $view view."
    continue
  }
  lappend listings "Most optimistic endpoints in the $view view"
  lappend listings [format "%9s %11s %9s  %s" "gap ps" "sign-off ps" "view ps" endpoint]
  foreach row [lrange $rows 0 [expr {$listed - 1}]] {
    lassign $row difference signed flow name
    if {$difference <= 0} break
    lappend listings [format "%9.1f %11.1f %9.1f  %s" $difference $signed $flow $name]
  }
}

# =============================================================================
# Report
# =============================================================================

set descriptions [dict create \
  signoff      "final.odb, [file tail [lindex [dict get $sources signoff] 1]]" \
  extraction   "6_final.odb, 6_final.spef" \
  global_route "5_1_grt.odb, global route estimate" \
  placement    "4_cts.odb, placement estimate, clock on M5"]

set lines {}
lappend lines "hold gap   level $level   corner $corner   mode $mode"
lappend lines "flow results: $results"
lappend lines "sign-off: $signoff"
lappend lines ""
lappend lines "Drivers of no load (left without parasitics), sign-off's cells of another master or"
lappend lines "absent, endpoints with a hold check and the worst hold slack. Every other driver has"
lappend lines "all its parasitics in every view."
lappend lines [format "%-13s %-42s %7s %7s %7s %9s %9s" view parasitics "no load" \
  other absent endpoints "worst ps"]
dict for {view result} $timed {
  set other  0
  set absent 0
  set cells  [dict get $result cells]
  dict for {name master} $final {
    if {![dict exists $cells $name]} {
      incr absent
    } elseif {[dict get $cells $name] ne $master} {
      incr other
    }
  }
  set slacks [dict values [dict get $result slacks]]
  lappend lines [format "%-13s %-42s %7d %7d %7d %9d %9.1f" $view [dict get $descriptions $view] \
    [dict get $result idle] $other $absent [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks]]
}
lappend lines ""
lappend lines "Port references (clock and register clock pin)"
dict for {view result} $timed {
  lappend lines [format "  %-13s %s" $view [join [dict get $result references] ", "]]
}
lappend lines ""
lappend lines "Gap of view slack over sign-off slack at the [dict size $selected] endpoint(s) under $window ps of hold"
lappend lines "slack in some view. A positive gap is optimistic, and 1% and 5% of the endpoints have a"
lappend lines "larger gap than the columns of those names."
lappend lines ""
lappend lines [format "%-13s %9s %9s %8s %8s %8s %8s" view endpoints unmatched "worst" "1%" "5%" median]
lappend lines {*}$summary
lappend lines {*}$listings

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
