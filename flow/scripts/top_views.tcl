# =============================================================================
# top_views.tcl : one corner's timing view and the top abstract
# =============================================================================

# make views runs this once per corner. With several corners loaded, every
# view would get the slow clock to output.
proc readable {path} {
  if {![file readable $path]} {
    error "top_views: cannot read $path"
  }
  return $path
}

set corner $::env(VIEW_CORNER)
if {$corner ni {slow typical fast}} {
  error "top_views: VIEW_CORNER is $corner, not slow, typical or fast"
}
set tag [dict get {slow SS typical TT fast FF} $corner]

suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty [readable $library]
}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match "asap7sc7p5t_*" $name] && ![string match "*_${tag}_*" $name]} {
    error "top_views: $name is not a $corner library"
  }
}
if {[llength [get_lib_cells -quiet */abw_tile]] == 0} {
  error "top_views: no Liberty view of abw_tile is loaded"
}

read_db [readable $::env(VIEW_ODB)]

# Sign-off writes '*DIVIDER |' when flat names hold a slash, and the reader
# has to split names the same way.
set spef [readable $::env(VIEW_SPEF)]
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# =============================================================================
# Constraints without a clock driver
# =============================================================================

# WRITE_TIMING_VIEW keeps the driving cell off the clock ports, since
# write_timing_model would add its delay to every arc of the view.
set ::env(WRITE_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc [readable $::env(VIEW_SDC)]

set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

# =============================================================================
# Views
# =============================================================================

file mkdir [file dirname $::env(VIEW_LIB)]
write_timing_model $::env(VIEW_LIB)

# =============================================================================
# Clock-tree arcs
# =============================================================================

# write_timing_model's clock-tree arcs stop at the clock gates here and mix
# the edges (in run top-route-4 the SS view's rise minimum lay above its
# maximum), so each is set to the earliest and latest latency of the
# macro's registers, midway between early and late arrival as in the clock
# report. A tile's registers count at its clock pin plus its own view's
# tree arcs. The SRAM talks to no port and is left out.
source [file join [file dirname [file normalize [info script]]] tile_insertion.tcl]

proc tree_bounds {clock edge} {
  set edge_time [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]]
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      error "top_views: no $edge edge of [get_name $clock] arrives at [get_full_name $pin]"
    }
    set latency [expr {($early + $late) / 2.0 - $edge_time}]
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[get_property $cell ref_name] eq "abw_tile"} {
      set library [get_property [get_lib_cells -of_objects $cell] filename]
      lassign [tree_insertion $library [get_property $pin lib_pin_name] $edge] tree_min tree_max
      lappend latencies [expr {$latency + $tree_min}] [expr {$latency + $tree_max}]
    } elseif {![$master isBlock]} {
      lappend latencies $latency
    }
  }
  if {[llength $latencies] == 0} {
    error "top_views: [get_name $clock] reaches no register"
  }
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
  error "top_views: no time unit in $::env(VIEW_LIB)"
}
set scale [expr {$unit eq "ns" ? 0.001 : 1.0}]

foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [tree_bounds $clock rise] rise_min rise_max
  lassign [tree_bounds $clock fall] fall_min fall_max
  puts [format "top_views: %s tree arcs, rise %.1f to %.1f ps, fall %.1f to %.1f ps" \
    $name $rise_min $rise_max $fall_min $fall_max]
  if {![regexp -indices "\n\\s*pin\\s*\\(\\s*\"?$name\"?\\s*\\)\\s*\\\{" $text header]} {
    error "top_views: no pin $name in $::env(VIEW_LIB)"
  }
  set start [lindex $header 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\n\s*(pin|bus)\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set body [string range $text $start [expr {$end - 1}]]
  foreach {side rise fall} [list min $rise_min $fall_min max $rise_max $fall_max] {
    set pattern "(timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\[^)\]*\\)\\s*\\\{\\s*values\\s*\\(\\s*\")\[^\"\]+(\"\\s*\\)\\s*;\\s*\\\}\\s*cell_fall\\s*\\(\[^)\]*\\)\\s*\\\{\\s*values\\s*\\(\\s*\")\[^\"\]+(\")"
    set values [format {\1%.5f\2%.5f\3} [expr {$rise * $scale}] [expr {$fall * $scale}]]
    if {[regsub $pattern $body $values body] != 1} {
      error "top_views: no single ${side}_clock_tree_path arc on $name in $::env(VIEW_LIB)"
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $body]
}

set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel $text
close $channel

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
