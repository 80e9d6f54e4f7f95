# =============================================================================
# eco_route.tcl : last setup, hold and slew repair on the routed database
# =============================================================================

# Runs on the filled database after a first final report, whose parasitics
# it reads. Repairs are chosen from that timing, one kind at a time:
#
#   setup  a hold buffer on the failing path whose own hold slack allows it
#          is taken out; other cells on the path move to the SLVT flavour
#          where their hold slack allows it;
#   hold   delay buffers go in front of each failing endpoint whose setup
#          slack allows them;
#   slew   the driver of a net over the slew target is sized up, or a buffer
#          next to it takes the net's loads.
#
# New and resized cells are legalised with every other cell locked, the nets
# whose pins changed lose their wires, and the detailed router routes those
# nets again. The timer's incremental worst-slack figure
# drifts once a cell is swapped on annotated nets (a worst setup slack of
# -754 ps against -25.8 ps from the paths themselves), so timing is brought
# up to date in full before every query here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(ABW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Targets, in ps. The flow's extraction reads setup about 9 ps worse than
# sign-off's at the top (run top-route-3). Paths from input ports may get a
# target of their own, on top of the margin that the flow's SDC gives them.
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 4.0}]
set hold_target  [expr {[env_var_exists_and_non_empty ECO_HOLD_TARGET]  ? $::env(ECO_HOLD_TARGET)  : 4.0}]
set port_hold_target [expr {[env_var_exists_and_non_empty ECO_PORT_HOLD_TARGET] ? $::env(ECO_PORT_HOLD_TARGET) : 4.0}]
# Up to release 1.2 flat timing counted the tiles' registers into the ports'
# reference and read the two worst input-port paths of run top-route-5
# 6.4 ps worse at SS than this script's session (-1.9 against +4.5 ps from
# op_valid), so those paths got 12 ps. Flat timing now takes the top's own
# registers, as this session does, and the ports get the internal target.
# The hold swaps below keep it too.
set port_setup_target [expr {[env_var_exists_and_non_empty ECO_PORT_SETUP_TARGET] ? $::env(ECO_PORT_SETUP_TARGET) : $setup_target}]
set slew_target  [expr {[env_var_exists_and_non_empty ECO_SLEW_TARGET]  ? $::env(ECO_SLEW_TARGET)  : 300.0}]
# Hold slack that a setup repair must leave at the cell it changes.
set hold_guard   [expr {max($hold_target, $port_hold_target) + 3.0}]
set hold_buffer  BUFx2_ASAP7_75t_R
# In mode swap every repair keeps the footprint of the cell it changes
# (threshold-voltage swaps only), so the routing stands and no router runs;
# mode route may also take buffers out, put buffers in and size drivers up.
# A detailed route on the routed top takes about an hour however small the
# change, since it checks and mends the whole die.
set eco_mode [expr {[env_var_exists_and_non_empty ECO_MODE] ? $::env(ECO_MODE) : "route"}]
if {$eco_mode ni {swap route}} {
  error "eco_route: ECO_MODE is $eco_mode, not swap or route"
}
puts "eco_route: mode $eco_mode"

proc fresh_timing {} {
  sta::delays_invalid
  sta::find_timing 1
}

# Worst paths of every group below a slack, one a endpoint.
# Property values and path slacks come in the SDC's unit (ps); the worst-slack
# command gives seconds.
proc failing_paths {min_max slack_limit count} {
  return [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count $count \
            -endpoint_path_count 1 -slack_max $slack_limit]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The data-path cells of a path with their delay on it, in ps; launch and
# capture registers left out.
proc path_cells {path} {
  set cells {}
  set points [get_property $path points]
  set previous ""
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        lappend cells [get_full_name $cell] [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc output_pin {inst_name} {
  return [lindex [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] 0]
}

# A cell's delay at the fast corner, from its input to its output, in ps.
proc fast_delay {inst_name} {
  set input  [lindex [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] 0]
  set output [output_pin $inst_name]
  set delay 0.0
  foreach edge {rise fall} {
    set in  [get_property $input  arrival_min_$edge]
    set out [get_property $output arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

set changed_nets [dict create]
proc touch_inst {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::changed_nets [$net getName] 1
    }
  }
}

set new_insts {}
set report [dict create skew_swaps 0 tile_swaps 0 sram_swaps 0 hold_swapped 0 slew_swapped 0 setup_removed 0 setup_swapped 0 hold_buffers 0 slew_sized 0 slew_buffers 0]

# =============================================================================
# Port references
# =============================================================================

# The SDC times the ports against the register nearest the clock's mean
# arrival (at_mean_arrival). With both corners in this session that is the
# register nearest the mean over both, and it stays the same register when
# the trim below moves the tree. Sign-off times one corner a session, on the
# final tree, and takes the register nearest the mean at that corner. In run
# top-route-7 sign-off's register lay 8 ps earlier at FF than this
# session's, so this session read hold from op_valid at +4.5 ps where
# sign-off read -3.5 ps. Paths from input ports are therefore asked for one
# corner at a time, and each slack moves by the offset, at that corner, of
# sign-off's register from the session's: a later register makes an input's
# hold longer and its setup shorter.
set data_inputs [all_inputs -no_clocks]
set port_offsets [dict create]

# Register nearest the mean at one corner, from {pin {corner seconds}}, as
# at_mean_arrival picks it with that corner alone: {seconds name}.
proc nearest_mean {pins corner mean} {
  set ranked {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      set time [dict get $corners $corner]
      lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
    }
  }
  if {[llength $ranked] == 0} {
    error "eco_route: no register arrival at corner $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name time
  return [list $time $name]
}

# Offsets in ps, {clock {corner ps}}, of sign-off's reference register from
# the session's, on the tree as it stands.
proc update_port_offsets {} {
  set ::port_offsets [dict create]
  set labels [array names ::clock_arrival::chosen]
  if {[llength $labels] == 0} {
    error "eco_route: the SDC named no reference register (at_mean_arrival)"
  }
  foreach label $labels {
    set clock [lindex [split $label ,] 0]
    set session_name [sta::get_full_name $::clock_arrival::chosen($label)]
    lassign [::clock_arrival::measure $clock] name pins means
    set session ""
    dict for {pin corners} $pins {
      if {[sta::get_full_name $pin] eq $session_name} {
        set session $corners
      }
    }
    if {$session eq ""} {
      error "eco_route: the reference register $session_name of $clock has no arrival"
    }
    dict for {corner mean} $means {
      lassign [nearest_mean $pins $corner $mean] time pick
      set offset [expr {($time - [dict get $session $corner]) * 1e12}]
      dict set ::port_offsets $clock $corner $offset
      puts [format "eco_route: %s ports at %s: sign-off's reference %s, %+.1f ps from the session's %s" \
        $clock $corner $pick $offset $session_name]
    }
  }
}

# The move of an input port's path slack at a corner: hold with the offset,
# setup against it.
proc port_shift {min_max clock corner} {
  if {![dict exists $::port_offsets $clock $corner]} {
    error "eco_route: no port reference offset of $clock at $corner"
  }
  set offset [dict get $::port_offsets $clock $corner]
  return [expr {$min_max eq "min" ? $offset : -$offset}]
}

# Paths from input ports whose slack, as sign-off reads it, lies below the
# limit, each corner apart: {corner endpoint slack cells} each. Passing
# -through narrows them to the paths through a pin.
proc input_port_paths {min_max limit count with_cells args} {
  set found {}
  foreach corner $::env(CORNERS) {
    set least [tcl::mathfunc::min {*}[lmap clock [dict keys $::port_offsets] {
      port_shift $min_max $clock $corner
    }]]
    set paths [find_timing_paths -from $::data_inputs {*}$args -path_delay $min_max -corner $corner \
                 -sort_by_slack -group_path_count $count -endpoint_path_count 1 \
                 -slack_max [expr {$limit - $least}]]
    foreach path $paths {
      set clock [sta::get_name [get_property $path startpoint_clock]]
      set slack [expr {[get_property $path slack] + [port_shift $min_max $clock $corner]}]
      if {$slack < $limit} {
        set cells [expr {$with_cells ? [path_cells $path] : {}}]
        lappend found [list $corner [get_full_name [get_property $path endpoint]] $slack $cells]
      }
    }
  }
  return $found
}

fresh_timing
update_port_offsets

# =============================================================================
# Clock skew
# =============================================================================

# Registers of the clock whose arrival at either corner of the session lies
# more than the target below the latest there get a slower Vt on a tree
# buffer above them, the one nearest the root whose registers all stay below
# the latest at both corners. The swap keeps the footprint, so the clock wires
# stand. Buffers above a macro's clock pin stay here.
set skew_clock  [expr {[env_var_exists_and_non_empty ECO_SKEW_CLOCK] ? $::env(ECO_SKEW_CLOCK) : ""}]
set skew_target [expr {[env_var_exists_and_non_empty ECO_SKEW_TARGET] ? $::env(ECO_SKEW_TARGET) : 43.0}]
# Delay ratios of BUFx24 against its SLVT flavour, from the libraries'
# tables at 10 ps input slew and 46 fF: RVT 1.46 (SS) and 1.26 (FF), LVT 1.17
# and 1.10.
set slower_flavours {R {slow 1.46 fast 1.26} L {slow 1.17 fast 1.10}}

# Arrival of the rising edge at a pin, midway between early and late, at
# each corner of the session.
proc corner_arrivals {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set arrivals [dict create]
  foreach min_max {max min} {
    set paths [sta::Vertex_path_iterator $vertex rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      dict lappend arrivals [lindex [$path tag] 1] [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set result [dict create]
  foreach corner $::env(CORNERS) {
    set values [dict get $arrivals $corner]
    dict set result $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $result
}

# Tree cells from a clock pin up to the root, nearest the root first.
proc tree_chain {term} {
  set chain {}
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 [$inst getName]]
    set input NULL
    foreach pin_term [$inst getITerms] {
      if {[$pin_term isInputSignal] && [$pin_term getNet] ne "NULL"
          && [[$pin_term getNet] getSigType] eq "CLOCK"} {
        set input $pin_term
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

proc skew_figures {arrivals} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set values [lmap {pin times} $arrivals {dict get $times $corner}]
    lappend figures $corner [format "%.1f to %.1f ps, skew %.1f" [tcl::mathfunc::min {*}$values]       [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $figures
}

# A tile's registers lie at its clock pin's arrival plus the midpoint of its
# view's tree arcs. Lifting the registers leaves the tiles early, so buffers
# that feed tiles alone then move to a slower Vt until each tile lies within
# the offset target of the registers' mean.
source [file join [file dirname [file normalize [info script]]] tile_insertion.tcl]
set tile_cell   abw_tile
set tile_target [expr {[env_var_exists_and_non_empty ECO_TILE_OFFSET_TARGET] ? $::env(ECO_TILE_OFFSET_TARGET) : 20.0}]

proc tile_figures {internal mean} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set offsets [lmap {pin times} $internal {expr {[dict get $times $corner] - [dict get $mean $corner]}}]
    lappend figures $corner [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $figures
}

proc register_mean {arrivals} {
  set mean [dict create]
  foreach corner $::env(CORNERS) {
    set values [lmap {pin times} $arrivals {dict get $times $corner}]
    dict set mean $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $mean
}

# Each tile's registers at each corner of the session, in ps.
proc tile_registers {pin} {
  set term [sta::sta_to_db_pin $pin]
  set times [corner_arrivals $pin]
  set result [dict create]
  foreach corner $::env(CORNERS) {
    set library [file join $::env(TILE_VIEW_DIR) ${::tile_cell}_$corner.lib]
    lassign [tree_insertion $library [[$term getMTerm] getName]] tree_min tree_max
    dict set result $corner [expr {[dict get $times $corner] + ($tree_min + $tree_max) / 2.0}]
  }
  return $result
}

# Delay of a tree buffer at each corner, in ps.
proc stage_delays {name} {
  set output [corner_arrivals [get_pins $name/Y]]
  set input  [corner_arrivals [get_pins $name/A]]
  set result [dict create]
  foreach corner $::env(CORNERS) {
    dict set result $corner [expr {[dict get $output $corner] - [dict get $input $corner]}]
  }
  return $result
}

# Input-port hold in the trim. Each register that an input port reaches
# keeps the worst hold slack of those paths at each corner, as sign-off
# reads it when the trim starts (port_hold, ps). A swap moves that slack by
# the register's own shift and by the move of sign-off's reference, the
# register nearest the mean at that corner. A swap may leave no such
# register below the port hold target, nor lower than it stood if it was
# below already. In run top-route-7 the trim, blind to this, lifted the
# branch of 1,483 registers that holds the operand input registers, where a
# branch of 888 registers beneath it held every early one.
proc trim_reference {arrivals corner} {
  set values [lmap {pin times} $arrivals {dict get $times $corner}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set best 0.0
  set best_off 1e9
  foreach value $values {
    set off [expr {abs($value - $mean)}]
    if {$off < $best_off} {
      set best_off $off
      set best $value
    }
  }
  return $best
}

proc port_hold_now {arrivals references pin corner} {
  return [expr {[dict get $::port_hold $pin $corner]
                - ([dict get $arrivals $pin $corner] - [dict get $::trim_start $pin $corner])
                + ([dict get $references $corner] - [dict get $::trim_references $corner])}]
}

# Whether a swap that shifts these registers keeps input-port hold.
proc port_hold_keeps {pins shift} {
  set trial $::arrivals
  foreach pin $pins {
    foreach corner $::env(CORNERS) {
      dict set trial $pin $corner [expr {[dict get $trial $pin $corner] + [dict get $shift $corner]}]
    }
  }
  set now [dict create]
  set after [dict create]
  foreach corner $::env(CORNERS) {
    dict set now $corner [trim_reference $::arrivals $corner]
    dict set after $corner [trim_reference $trial $corner]
  }
  dict for {pin corners} $::port_hold {
    foreach corner $::env(CORNERS) {
      if {![dict exists $corners $corner]} {
        continue
      }
      set before [port_hold_now $::arrivals $now $pin $corner]
      set later  [port_hold_now $trial $after $pin $corner]
      if {$later < min($::port_hold_target, $before) - 0.05} {
        puts [format "eco_route: the swap would leave input-port hold at %s %.1f ps at %s (%.1f before)" \
          $pin $later $corner $before]
        return 0
      }
    }
  }
  return 1
}

set skew_swaps 0
set tile_swaps 0
if {$skew_clock ne ""} {
  fresh_timing
  set arrivals [dict create]
  set below [dict create]
  set banned [dict create]
  set held [dict create]
  set tile_pins [dict create]
  set tile_internal [dict create]
  set tile_below [dict create]
  foreach pin [all_registers -clock $skew_clock -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    set chain [tree_chain $term]
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
      foreach name $chain {
        dict set banned $name 1
      }
      if {[$master getName] eq $tile_cell} {
        dict set tile_pins [get_full_name $pin] $pin
        dict set tile_internal [get_full_name $pin] [tile_registers $pin]
        foreach name $chain {
          dict lappend tile_below $name [get_full_name $pin]
        }
      } else {
        foreach name $chain {
          dict set held $name 1
        }
      }
      continue
    }
    dict set arrivals [get_full_name $pin] [corner_arrivals $pin]
    foreach name $chain {
      dict lappend below $name [get_full_name $pin]
    }
  }
  puts "eco_route: $skew_clock registers before, [skew_figures $arrivals]"
  puts "eco_route: tile offsets before, [tile_figures $tile_internal [register_mean $arrivals]]"
  # Input-port hold of each register, with 60 ps of room over the target.
  set register_pin [dict create]
  foreach pin [dict keys $arrivals] {
    dict set register_pin [file dirname $pin] $pin
  }
  set port_hold [dict create]
  foreach item [input_port_paths min [expr {$port_hold_target + 60.0}] 5000 0] {
    lassign $item corner endpoint slack
    set register [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    if {![dict exists $register_pin $register]} {
      continue
    }
    set pin [dict get $register_pin $register]
    if {![dict exists $port_hold $pin $corner] || $slack < [dict get $port_hold $pin $corner]} {
      dict set port_hold $pin $corner $slack
    }
  }
  set trim_start $arrivals
  set trim_references [dict create]
  foreach corner $::env(CORNERS) {
    dict set trim_references $corner [trim_reference $arrivals $corner]
  }
  puts "eco_route: [dict size $port_hold] registers within 60 ps of the input-port hold target"
  set corners $::env(CORNERS)
  set latest [dict create]
  foreach corner $corners {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap {pin times} $arrivals {dict get $times $corner}]]
  }
  set floor [dict create]
  foreach corner $corners {
    dict set floor $corner [expr {[dict get $latest $corner] - $skew_target}]
  }
  # Stage delays before any swap.
  set stage [dict create]
  dict for {name pins} $below {
    set inst [$block findInst $name]
    if {![string match BUFx*_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      continue
    }
    dict set stage $name [stage_delays $name]
  }
  # Nearest the root first: more registers below.
  set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $stage] {
    list $name [llength [dict get $below $name]]
  }]]
  foreach item $order {
    set name [lindex $item 0]
    if {[dict exists $banned $name]} {
      continue
    }
    set pins [dict get $below $name]
    set early 0
    foreach corner $corners {
      set lowest [tcl::mathfunc::min {*}[lmap pin $pins {dict get $arrivals $pin $corner}]]
      if {$lowest < [dict get $floor $corner]} {
        set early 1
      }
    }
    if {!$early} {
      continue
    }
    foreach {flavour ratios} $slower_flavours {
      set fits 1
      set shift [dict create]
      foreach corner $corners {
        dict set shift $corner [expr {[dict get $stage $name $corner] * ([dict get $ratios $corner] - 1.0)}]
        set highest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin $corner}]]
        if {$highest + [dict get $shift $corner] > [dict get $latest $corner] - 1.0} {
          set fits 0
        }
      }
      if {!$fits || ![port_hold_keeps $pins $shift]} {
        continue
      }
      set inst [$block findInst $name]
      set slower [regsub {_SL$} [[$inst getMaster] getName] "_$flavour"]
      puts [format "eco_route: skew swaps %s to %s over %d registers, %.1f ps at slow" \
        $name $slower [llength $pins] [dict get $shift slow]]
      $inst swapMaster [$db findMaster $slower]
      incr skew_swaps
      foreach pin $pins {
        foreach corner $corners {
          dict set arrivals $pin $corner [expr {[dict get $arrivals $pin $corner] + [dict get $shift $corner]}]
        }
      }
      break
    }
  }

  # Tile branches, against the registers' mean as the swaps above left it.
  # A slower buffer also slows the slew into the next stage, so the shift
  # counts half again for the upper bound, and the tiles are timed again
  # after each swap.
  set mean [register_mean $arrivals]
  for {set step 0} {$step < 40} {incr step} {
    fresh_timing
    set tile_internal [dict create]
    foreach pin [dict values $tile_pins] {
      dict set tile_internal [get_full_name $pin] [tile_registers $pin]
    }
    set chosen ""
    set most 0
    dict for {name pins} $tile_below {
      set inst [$block findInst $name]
      if {[dict exists $below $name] || [dict exists $held $name] || [llength $pins] <= $most
          || ![string match BUFx*_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        continue
      }
      set early 0
      foreach corner $corners {
        set lowest [tcl::mathfunc::min {*}[lmap pin $pins {dict get $tile_internal $pin $corner}]]
        if {$lowest < [dict get $mean $corner] - $tile_target} {
          set early 1
        }
      }
      if {!$early} {
        continue
      }
      set delays [stage_delays $name]
      foreach {flavour ratios} $slower_flavours {
        set fits 1
        foreach corner $corners {
          set shift [expr {1.5 * [dict get $delays $corner] * ([dict get $ratios $corner] - 1.0)}]
          set highest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $tile_internal $pin $corner}]]
          if {$highest + $shift > [dict get $mean $corner] + $tile_target} {
            set fits 0
          }
        }
        if {$fits} {
          set chosen [list $name $flavour [llength $pins]]
          set most [llength $pins]
          break
        }
      }
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen name flavour count
    set inst [$block findInst $name]
    set slower [regsub {_SL$} [[$inst getMaster] getName] "_$flavour"]
    puts "eco_route: tile swaps $name to $slower over $count tiles"
    $inst swapMaster [$db findMaster $slower]
    incr tile_swaps
  }

  fresh_timing
  set arrivals [dict create]
  set tile_internal [dict create]
  foreach pin [all_registers -clock $skew_clock -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock]} {
      dict set arrivals [get_full_name $pin] [corner_arrivals $pin]
    } elseif {[$master getName] eq $tile_cell} {
      dict set tile_internal [get_full_name $pin] [tile_registers $pin]
    }
  }
  puts "eco_route: $skew_clock registers after $skew_swaps swaps, [skew_figures $arrivals]"
  puts "eco_route: tile offsets after $tile_swaps swaps, [tile_figures $tile_internal [register_mean $arrivals]]"
  # Sign-off's reference registers on the new tree.
  update_port_offsets
}

# =============================================================================
# Setup
# =============================================================================

fresh_timing
puts [format "eco_route: setup before %.1f ps, hold before %.1f ps" \
  [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

# Endpoint, slack, whether an input port launches it, and the data-path
# cells of each path. Path objects do not survive a further timing query, so
# each query's paths are read at once.
proc setup_ends {paths} {
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [[get_property $path startpoint] is_top_level_port] [path_cells $path]
  }
  return $ends
}

set removals {}
set tried [dict create]
for {set round 0} {$round < 12} {incr round} {
  # Paths from input ports are asked for apart, so that the many internal
  # paths within their target do not crowd them out.
  set path_data {}
  set seen [dict create]
  set worst ""
  # Paths from input ports come with sign-off's slack, each corner apart.
  set found {}
  foreach {endpoint slack from_port cells} [setup_ends [failing_paths max $setup_target 500]] {
    if {!$from_port} {
      lappend found $endpoint $slack 0 $cells
    }
  }
  foreach item [input_port_paths max $port_setup_target 500 1] {
    lassign $item corner endpoint slack cells
    lappend found $endpoint $slack 1 $cells
  }
  foreach {endpoint slack from_port cells} $found {
    set target [expr {$from_port ? $port_setup_target : $setup_target}]
    if {[dict exists $seen $endpoint] || $slack >= $target} {
      continue
    }
    dict set seen $endpoint 1
    lappend path_data $slack $target $cells
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  if {[llength $path_data] == 0} {
    break
  }
  puts [format "eco_route: setup round %d, %d endpoints below their target, worst %.1f ps" \
    $round [expr {[llength $path_data] / 3}] $worst]
  # Each path takes moves, largest expected gain first, until they cover
  # its shortfall with a fifth to spare; a move that another path took
  # counts for this one too. A removed buffer gains its delay, an SLVT
  # swap about a fifth of it.
  set moves {}
  set chosen [dict create]
  foreach {slack target cells} $path_data {
    set need [expr {1.2 * ($target - $slack)}]
    set options {}
    foreach {inst_name delay} $cells {
      if {[dict exists $chosen $inst_name]} {
        set need [expr {$need - [dict get $chosen $inst_name]}]
        continue
      }
      if {[dict exists $tried $inst_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {$eco_mode eq "route" && [string match hold* $inst_name] && [string match BUF* $master_name]} {
        lappend options [list remove $inst_name $delay]
      } elseif {[regsub {_ASAP7_75t_[LR]$} $master_name {_ASAP7_75t_SL} faster]
                && [$db findMaster $faster] ne "NULL"} {
        lappend options [list swap $inst_name [expr {0.2 * $delay}] $faster]
      }
    }
    foreach option [lsort -real -decreasing -index 2 $options] {
      if {$need <= 0} {
        break
      }
      lassign $option kind inst_name gain faster
      dict set tried $inst_name 1
      set output [output_pin $inst_name]
      if {$output eq ""} {
        continue
      }
      set hold_slack [get_property $output slack_min]
      if {$kind eq "remove"} {
        if {$hold_slack - [fast_delay $inst_name] < $hold_guard} {
          continue
        }
        lappend moves remove $inst_name
      } else {
        if {$hold_slack < $hold_guard} {
          continue
        }
        lappend moves swap $inst_name $faster
      }
      dict set chosen $inst_name $gain
      set need [expr {$need - $gain}]
    }
  }
  if {[llength $moves] == 0} {
    puts "eco_route: no setup move left"
    break
  }
  set index 0
  while {$index < [llength $moves]} {
    set kind [lindex $moves $index]
    if {$kind eq "remove"} {
      set inst_name [lindex $moves [expr {$index + 1}]]
      set inst [$block findInst $inst_name]
      touch_inst $inst
      lappend removals $inst_name
      # With an empty or unmatched argument remove_buffers takes every buffer.
      set cells [get_cells -quiet $inst_name]
      if {[llength $cells] != 1} {
        error "eco_route: no single cell $inst_name to remove"
      }
      remove_buffers $cells
      dict incr report setup_removed
      puts "eco_route: setup removes $inst_name"
      incr index 2
    } else {
      lassign [lrange $moves [expr {$index + 1}] [expr {$index + 2}]] inst_name faster
      set inst [$block findInst $inst_name]
      puts "eco_route: setup swaps $inst_name [[$inst getMaster] getName] -> $faster"
      $inst swapMaster [$db findMaster $faster]
      dict incr report setup_swapped
      incr index 3
    }
  }
  fresh_timing
}

# =============================================================================
# Hold
# =============================================================================

# Swaps first: cells of the worst hold path of each failing endpoint move to
# a slower Vt (SLVT to LVT, LVT to RVT) where their setup slack keeps the
# setup target with the added delay to spare; the launching flop may
# move too, which slows only its clock to output. The capturing flop stays,
# so no clock arrival moves. Then, in mode route, delay buffers.
proc hold_ends {} {
  set paths [failing_paths min $::hold_target 2000]
  set ends {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set start [get_property $path startpoint]
    set slack [get_property $path slack]
    if {![$pin is_top_level_port] && ![$start is_top_level_port] && $slack < $::hold_target} {
      set cells [path_cells $path]
      set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $start]] 0.0]
      lappend ends [get_full_name $pin] [expr {$slack - $::hold_target}] $cells
    }
  }
  # Paths from input ports, with sign-off's slack, each corner apart.
  foreach item [input_port_paths min $::port_hold_target 2000 1] {
    lassign $item corner pin_name slack cells
    lappend ends $pin_name [expr {$slack - $::port_hold_target}] $cells
  }
  return $ends
}

# Worst setup slack, as sign-off reads it, of the paths from input ports
# through a pin; a large figure where none passes.
proc port_setup_slack {pin} {
  set worst 1e9
  foreach item [input_port_paths max 1e9 1 0 -through $pin] {
    set worst [expr {min($worst, [lindex $item 2])}]
  }
  return $worst
}

fresh_timing
set hold_swapped 0
set hold_tried [dict create]
for {set round 0} {$round < 6} {incr round} {
  set ends [hold_ends]
  if {[llength $ends] == 0} {
    break
  }
  puts [format "eco_route: hold swap round %d, %d endpoints below their target, worst by %.1f ps" \
    $round [expr {[llength $ends] / 3}] [tcl::mathfunc::min {*}[lmap {pin short cells} $ends {set short}]]]
  set swapped 0
  foreach {pin_name short cells} $ends {
    foreach {inst_name delay} $cells {
      if {[dict exists $hold_tried $inst_name]} {
        continue
      }
      dict set hold_tried $inst_name 1
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set found [get_cells -quiet $inst_name]
        set inst [expr {[llength $found] == 1 ? [sta::sta_to_db_inst $found] : "NULL"}]
      }
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] &&
          ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
        continue
      }
      if {[$db findMaster $slower] eq "NULL"} {
        continue
      }
      set output [output_pin [$inst getName]]
      if {$output eq ""} {
        continue
      }
      set setup_slack [get_property $output slack_max]
      # The path's delays are the fast corner's; the slower Vt adds about
      # 0.6 of that at the slow corner.
      set fast_path_delay [expr {$delay > 0 ? $delay : 60.0}]
      set added [expr {0.6 * $fast_path_delay}]
      if {$setup_slack < $setup_target + $added} {
        continue
      }
      # A cell on a path from an input port keeps that path's own target.
      if {$setup_slack < $port_setup_target + $added &&
          [port_setup_slack $output] < $port_setup_target + $added} {
        continue
      }
      puts "eco_route: hold swaps [$inst getName] $name -> $slower"
      $inst swapMaster [$db findMaster $slower]
      incr swapped
      incr hold_swapped
    }
  }
  if {$swapped == 0} {
    break
  }
  fresh_timing
}
dict set report hold_swapped $hold_swapped

# =============================================================================
# SRAM clock
# =============================================================================

# The SRAM's branch leads the registers, so that its inputs need no hold
# buffers, and its read data then reaches registers early. In run top-route-6
# seven read paths missed hold at SS by up to 9.2 ps with no cell between the
# SRAM's pin and the register to swap. The branch's own buffers (each feeding
# only the next, up from the SRAM's driver, which is left for its slew) then
# move one Vt step slower at a time, while the SRAM's input hold and its read
# paths' setup keep their targets.
set sram_name u_control.u_scheduler.u_table.u_ram
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "eco_route: SRAM instance $sram_name not found"
}

proc sram_worst {min_max from_to} {
  set cells [get_cells $::sram_name]
  set paths [find_timing_paths -path_delay $min_max $from_to $cells -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco_route: no $min_max path $from_to $::sram_name"
  }
  return [get_property [lindex $paths 0] slack]
}

set sram_chain {}
set net [[$sram findITerm clk] getNet]
for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
  set driver [$net getFirstOutput]
  set sinks [lmap pin_term [$net getITerms] {
    expr {[$pin_term isInputSignal] ? $pin_term : [continue]}
  }]
  if {$driver eq "NULL" || [llength $sinks] != 1} {
    break
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend sram_chain $inst
  set net [[$inst findITerm A] getNet]
}
set sram_chain [lrange $sram_chain 1 end]
puts "eco_route: SRAM branch [join [lmap inst $sram_chain {$inst getName}]]"

fresh_timing
set sram_swaps 0
foreach step {SL L} {
  foreach inst $sram_chain {
    set read_hold [sram_worst min -from]
    if {$read_hold >= $hold_target} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![regsub "_ASAP7_75t_${step}\$" $name [dict get {SL _ASAP7_75t_L L _ASAP7_75t_R} $step] slower]} {
      continue
    }
    $inst swapMaster [$db findMaster $slower]
    fresh_timing
    set input_hold [sram_worst min -to]
    set read_setup [sram_worst max -from]
    if {$input_hold < $hold_target || $read_setup < $setup_target} {
      $inst swapMaster [$db findMaster $name]
      fresh_timing
      puts [format "eco_route: SRAM branch %s stays %s, input hold %.1f ps, read setup %.1f ps" \
        [$inst getName] $name $input_hold $read_setup]
      continue
    }
    puts [format "eco_route: SRAM branch swaps %s %s -> %s, read hold %.1f ps before" \
      [$inst getName] $name $slower $read_hold]
    incr sram_swaps
  }
}
puts [format "eco_route: SRAM read hold %.1f ps after %d branch swaps" [sram_worst min -from] $sram_swaps]
dict set report sram_swaps $sram_swaps

# Each buffer goes next to the endpoint and feeds it alone; a second one goes
# in front of the first where one is not enough.
fresh_timing
set hold_count 0
for {set round 0} {$round < 4 && $eco_mode eq "route"} {incr round} {
  # An endpoint that several paths or corners name keeps its worst shortfall.
  set shortfalls [dict create]
  foreach {pin_name short cells} [hold_ends] {
    if {![dict exists $shortfalls $pin_name] || $short < [dict get $shortfalls $pin_name]} {
      dict set shortfalls $pin_name $short
    }
  }
  set ends {}
  dict for {pin_name short} $shortfalls {
    lappend ends $pin_name $short
  }
  if {[llength $ends] == 0} {
    break
  }
  puts [format "eco_route: hold round %d, %d endpoints below their target, worst by %.1f ps" \
    $round [expr {[llength $ends] / 2}] [tcl::mathfunc::min {*}[lmap {pin short} $ends {set short}]]]
  set endpoints {}
  foreach {pin_name slack} $ends {
    lappend endpoints $pin_name $slack [get_property [get_pins $pin_name] slack_max]
  }
  set inserted 0
  foreach {pin_name slack setup_slack} $endpoints {
    # About 30 ps of setup for each buffer at the slow corner.
    if {$setup_slack < $setup_target + 35.0} {
      puts [format "eco_route: hold at %s (%.1f ps short) stays, setup slack %.1f ps" \
        $pin_name [expr {-$slack}] $setup_slack]
      continue
    }
    set pin  [get_pins $pin_name]
    set term [sta::sta_to_db_pin $pin]
    set box  [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set net [$term getNet]
    dict set changed_nets [$net getName] 1
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -location [list $x $y] -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
    # The new net is the one that now reaches the endpoint.
    dict set changed_nets [[$term getNet] getName] 1
    incr hold_count
    incr inserted
  }
  dict set report hold_buffers $hold_count
  if {$inserted == 0} {
    break
  }
  fresh_timing
}

# =============================================================================
# Slew
# =============================================================================

# Drive strength two steps up in the same family, else one, else nothing.
proc larger_master {name} {
  set families {
    BUF {2 3 4 5 6f 8 10 12f 16f 24}
    INV {1 2 3 4 5 6 8 10 12 13 14 16 20}
    SDFH {1 2 3 4}
  }
  if {![regexp {^([A-Z]+)x([0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $name -> family size suffix]} {
    return ""
  }
  if {![dict exists $families $family]} {
    return ""
  }
  set sizes [dict get $families $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  foreach next [lreverse [lrange $sizes [expr {$index + 1}] [expr {$index + 2}]]] {
    set candidate ${family}x$next$suffix
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return ""
}

# The libraries' 320 ps limit, tightened to the target for this report.
set_max_transition $slew_target [current_design]
fresh_timing
with_output_to_variable slew_text {
  report_check_types -max_slew -violators -digits 1
}
set over_nets [dict create]
foreach line [split $slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "eco_route: slew report names $pin_name, which is no pin"
  }
  # The database's own net name, whose brackets the timer's names escape
  # differently.
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  if {![dict exists $over_nets $net_name] || [dict get $over_nets $net_name] < $slew} {
    dict set over_nets $net_name $slew
  }
}
set over [dict get $over_nets]
puts "eco_route: [expr {[llength $over] / 2}] nets over the $slew_target ps slew target"
set buffer_count 0
foreach {net_name worst} $over {
  set net    [$block findNet $net_name]
  set output [$net getFirstOutput]
  set larger ""
  if {$output ne "NULL"} {
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    set larger [larger_master $master]
  }
  if {$eco_mode eq "swap"} {
    if {$output ne "NULL" && [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]
        && [$db findMaster $faster] ne "NULL"} {
      puts [format "eco_route: slew %.1f ps on %s, %s %s -> %s" $worst $net_name \
        [$driver getName] $master $faster]
      $driver swapMaster [$db findMaster $faster]
      dict incr report slew_swapped
    }
  } elseif {$larger ne ""} {
    puts [format "eco_route: slew %.1f ps on %s, %s %s -> %s" $worst $net_name \
      [$driver getName] $master $larger]
    touch_inst $driver
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $larger] 0]
    lappend new_insts [$driver getName]
    dict incr report slew_sized
  } else {
    # Driven by a port or by the largest cell of its family.
    set loads [lmap term [$net getITerms] {
      expr {[$term isInputSignal] ? [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] : [continue]}
    }]
    if {$output ne "NULL"} {
      set box [$output getBBox]
      set source [$driver getName]
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set source "port [$bterm getName]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts [format "eco_route: slew %.1f ps on %s, buffer after %s" $worst $net_name $source]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads \
      -location [list $x $y] -buffer_name eco_slew_$buffer_count -net_name eco_slew_net_$buffer_count
    dict set changed_nets $net_name 1
    foreach load $loads {
      dict set changed_nets [[[sta::sta_to_db_pin $load] getNet] getName] 1
    }
    incr buffer_count
    dict incr report slew_buffers
  }
}

# =============================================================================
# Placement and routing
# =============================================================================

dict set report skew_swaps $skew_swaps
dict set report tile_swaps $tile_swaps
puts "eco_route: $report"
if {[dict size $changed_nets] == 0} {
  if {[dict get $report setup_swapped] == 0 && $skew_swaps == 0 && $tile_swaps == 0
      && [dict get $report hold_swapped] == 0 && [dict get $report slew_swapped] == 0
      && [dict get $report sram_swaps] == 0} {
    puts "eco_route: nothing changed, the database stands"
  } else {
    puts "eco_route: swaps only, the routing stands"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  exit
}

# Only new and resized cells move, into room that the fillers leave.
remove_fillers

# insert_buffer may add a number to the names given, so new cells are found
# by their prefix.
set moving [dict create]
foreach name $new_insts {
  dict set moving $name 1
}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    dict set moving [$inst getName] 1
    lappend new_insts [$inst getName]
  }
}
set new_insts [lsort -unique $new_insts]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site of room each side of a new cell keeps its neighbours' pins
# reachable for the router.
set new_cells [expr {[llength $new_insts] ? [get_cells $new_insts] : {}}]
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Their nets were noted at each change already; this catches nets that the
# changes made since.
foreach name $new_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set cells [get_cells -quiet $name]
    set inst [expr {[llength $cells] == 1 ? [sta::sta_to_db_inst $cells] : "NULL"}]
  }
  if {$inst eq "NULL"} {
    puts "eco_route: no instance $name after placement"
    continue
  }
  touch_inst $inst
}

foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The router's incremental mode, started from the stored guides, stops on the
# resizer's buffer removal (GRT-0703), so global routing runs in full; the
# detailed router keeps the wires that are left and routes the rest.
puts "eco_route: [dict size $changed_nets] nets to route again"
source $::env(FASTROUTE_TCL)
global_route {*}[expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS)
                        : {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}}]

# The router can stop with DRT-1231 on a pin that has lost its access
# point next to a new cell. The pin's net then loses its wires too and the
# router runs again. The message goes to the run's log, which is read back.
set drt_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 -droute_end_iter 64]
set run_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set seen_pins [dict create]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$drt_args} message]} {
    break
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
    error "eco_route: detailed routing failed in attempt $attempt: $message"
  }
  set log_file [open $run_log]
  set log_text [read $log_file]
  close $log_file
  set pins {}
  foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
    if {![dict exists $seen_pins $pin_name]} {
      dict set seen_pins $pin_name 1
      lappend pins $pin_name
    }
  }
  if {[llength $pins] == 0} {
    error "eco_route: DRT-1231 without a new pin in $run_log"
  }
  foreach pin_name $pins {
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
      error "eco_route: no pin $pin_name in the database"
    }
    set net [$term getNet]
    puts "eco_route: attempt $attempt stopped at $pin_name, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route {*}[expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS)
                          : {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}}]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

fresh_timing
puts [format "eco_route: setup after %.1f ps, hold after %.1f ps (placement parasitics on new nets)" \
  [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
