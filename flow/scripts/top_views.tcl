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

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
