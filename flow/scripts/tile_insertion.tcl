# =============================================================================
# tile_insertion.tcl : a hardened block's own clock tree from its view
# =============================================================================

# A hardened block's view gives its own tree as the earliest and latest
# register, in min and max clock_tree_path arcs on its clock pin. Their
# midpoint stands for the mean of its registers. Returns {min max} in ps,
# of the rising edge unless the fall is asked for.
proc tree_insertion {library pin_name {edge rise}} {
  if {$edge ni {rise fall}} {
    error "tree_insertion: edge $edge is not rise or fall"
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "tree_insertion: no time unit in $library"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)\\s*\\\{" $text header]} {
    error "tree_insertion: no pin $pin_name in $library"
  }
  set body [string range $text [lindex $header 1] end]
  if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} {
    set body [string range $body 0 [lindex $next 0]]
  }
  set insertion {}
  foreach side {min max} {
    set pattern "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\[^)\]*\\)\\s*\\\{\\s*values\\s*\\(\\s*\"(\[^\"\]+)\"\\s*\\)\\s*;\\s*\\\}\\s*cell_fall\\s*\\(\[^)\]*\\)\\s*\\\{\\s*values\\s*\\(\\s*\"(\[^\"\]+)\""
    if {![regexp $pattern $body -> rise fall]} {
      error "tree_insertion: no ${side}_clock_tree_path arc on $pin_name in $library"
    }
    lappend insertion [expr {[set $edge] * $scale}]
  }
  return $insertion
}
