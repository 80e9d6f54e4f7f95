# =============================================================================
# tile_clock_balance.tcl : leaf balancing of the tile's clock tree
# =============================================================================

# Sourced after the tree builder, which runs without its latency balancer
# (config.mk). Register leaves are delayed until they meet the latest leaf.

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# Each balancing stage takes the weakest buffer whose delay fits the
# shortfall of the branch below it: the most delay that leaves no leaf more
# than balance_overshoot past the target, with the clock pins' slew at the
# slow corner under balance_slew_limit. A stage of BUFx24, the strongest,
# adds about 30 ps at the slow corner, so a leaf within half of that of the
# target is left alone. Run tile-route-5 balanced with BUFx24 alone: 113 of
# them took 0.96 mW of the tile's 9.92 mW.
set ::balance_cells {}
foreach size {2 3 4 5 6f 8 10 12 16f 24} {
  lappend ::balance_cells BUFx${size}_ASAP7_75t_L
}
set ::balance_tolerance  15.0
set ::balance_overshoot  5.0
set ::balance_slew_limit 45.0
set ::balance_rounds     8

proc is_clock_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc net_loads {net} {
  lmap term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set term
  }
}

# =============================================================================
# Stages behind the clock gates
# =============================================================================

# Above about 200 sinks the builder splits a gate's tree at its root buffer
# into two halves of buffered trees, a stage more than every other gate has.
# That root buffer is removed, so the gate drives both halves.
set stages {}
foreach inst [$::block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads [net_loads $gated]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![is_clock_buffer $root]} {
    continue
  }
  set below [net_loads [[$root findITerm Y] getNet]]
  set trees 0
  foreach term $below {
    set half [$term getInst]
    if {[is_clock_buffer $half]
        && [is_clock_buffer [[lindex [net_loads [[$half findITerm Y] getNet]] 0] getInst]]} {
      incr trees
    }
  }
  if {[llength $below] <= 2 && $trees == [llength $below]} {
    lappend stages [$root getName]
  }
}
if {[llength $stages] > 0} {
  # An empty list would strip every buffer, the clock tree too.
  remove_buffers {*}$stages
  puts "tile_clock_balance: removed [llength $stages] gate root buffers: $stages"
}
estimate_parasitics -placement

# =============================================================================
# Leaf groups
# =============================================================================

# A leaf is a net that drives register clock pins. Only those pins move
# behind a balancing buffer, since the same net can feed clock gates and
# buffers of later levels.
proc leaf_groups {} {
  set groups [dict create]
  set ::leaf_pins [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [$net getName] [get_property $pin arrival_max_rise]
    dict lappend ::leaf_pins [$net getName] $pin
  }
  set means [dict create]
  dict for {name arrivals} $groups {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc report_leaves {label} {
  set means [lsort -real [dict values [leaf_groups]]]
  puts [format "tile_clock_balance: %-6s %4d leaves, mean arrival %.1f to %.1f ps" \
    $label [llength $means] [lindex $means 0] [lindex $means end]]
}

# =============================================================================
# Balancing
# =============================================================================

# Each round walks the tree from the clock port. A net whose every leaf below
# is early by more than the tolerance gets one buffer ahead of all its loads,
# which delays the whole branch at once. Otherwise the walk goes on to the
# branches below it, and a leaf's own clock pins get a buffer of their own.
proc tree_children {net} {
  set children {}
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {![string match {[BI][UNC][FVG]*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

proc branch_deficit {net deficits} {
  set name  [$net getName]
  set least 1e9
  if {[dict exists $deficits $name]} {
    set least [dict get $deficits $name]
  }
  foreach child [tree_children $net] {
    set least [expr {min($least, [branch_deficit $child $deficits])}]
  }
  dict set ::branch_least $name $least
  return $least
}

# The leaf groups below a net of the tree, by leaf net name.
proc branch_leaves {net} {
  set leaves {}
  if {[dict exists $::leaf_pins [$net getName]]} {
    lappend leaves [$net getName]
  }
  foreach child [tree_children $net] {
    lappend leaves {*}[branch_leaves $child]
  }
  return $leaves
}

# The least shortfall of the given groups of clock pins (target less the
# group's mean arrival), and the worst slew at those pins.
proc groups_fit {groups} {
  set least 1e9
  set slew  0.0
  foreach names $groups {
    set sum 0.0
    foreach name $names {
      set pin [get_pins $name]
      set sum  [expr {$sum + [get_property $pin arrival_max_rise]}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set least [expr {min($least, $::balance_target - $sum / [llength $names])}]
  }
  return [list $least $slew]
}

proc delay_branch {net pins} {
  # Pin names outlast the edit, the pin and net objects may not.
  if {[llength $pins] > 0} {
    set groups [list [lmap pin $pins {get_full_name $pin}]]
  } else {
    set groups [lmap leaf [branch_leaves $net] {
      lmap pin [dict get $::leaf_pins $leaf] {get_full_name $pin}
    }]
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  set options [list -buffer_cell [lindex $::balance_cells end] -net [get_nets [$net getName]] \
                 -location $location -buffer_name clock_balance_$::inserted]
  if {[llength $pins] > 0} {
    lappend options -load_pins $pins
  }
  set cell [insert_buffer {*}$options]
  incr ::inserted

  foreach master $::balance_cells {
    replace_cell $cell $master
    lassign [groups_fit $groups] least slew
    if {$least >= -$::balance_overshoot && $slew <= $::balance_slew_limit} {
      break
    }
  }
  dict incr ::balance_masters $master
}

proc balance_walk {net deficits} {
  set name [$net getName]
  if {![dict exists $::branch_least $name]} {
    return 0
  }
  if {[dict get $::branch_least $name] > $::balance_tolerance && [$net getFirstOutput] ne "NULL"} {
    delay_branch $net {}
    return 1
  }
  set count 0
  if {[dict exists $deficits $name] && [dict get $deficits $name] > $::balance_tolerance} {
    delay_branch $net [dict get $::leaf_pins $name]
    incr count
  }
  foreach child [tree_children $net] {
    incr count [balance_walk $child $deficits]
  }
  return $count
}

set ::inserted 0
set ::balance_masters [dict create]
report_leaves before
set ::balance_target [tcl::mathfunc::max {*}[dict values [leaf_groups]]]
for {set round 0} {$round < $::balance_rounds} {incr round} {
  set deficits [dict create]
  dict for {name mean} [leaf_groups] {
    dict set deficits $name [expr {$::balance_target - $mean}]
  }
  set ::branch_least [dict create]
  branch_deficit [$::block findNet clk] $deficits
  if {[balance_walk [$::block findNet clk] $deficits] == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_leaves after
puts "tile_clock_balance: $::inserted balancing buffers"
dict for {master count} $::balance_masters {
  puts "tile_clock_balance: $count $master"
}
