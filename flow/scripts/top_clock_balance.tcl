# =============================================================================
# top_clock_balance.tcl : tile clock tree and leaf balancing at the top
# =============================================================================

# Sourced after the tree builder has clocked the top's registers, with the
# tiles' and the SRAM's clock pins still cut (top_pre_cts.tcl). A tree of
# its own reaches the tile pins, and every leaf is then delayed until its
# registers, or the flops inside its tile, meet the latest leaf.

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

set ::tree_buffer    BUFx24_ASAP7_75t_SL
set ::balance_buffer BUFx24_ASAP7_75t_L
set ::balance_tolerance 12.0
set ::balance_rounds    16

# =============================================================================
# Tile insertion delay
# =============================================================================

# The midpoint of the view's earliest and latest flop arrival, at the slow
# corner, stands for the mean arrival inside the tile.
proc clock_tree_path {text type} {
  set start [string first "timing_type : $type;" $text]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    error "top_clock_balance: no $type arc in the tile view"
  }
  return $value
}

set view_file [open $::env(TILE_VIEW_DIR)/abw_tile_slow.lib]
set view_text [read $view_file]
close $view_file
set ::tile_insertion [expr {([clock_tree_path $view_text min_clock_tree_path]
                           + [clock_tree_path $view_text max_clock_tree_path]) / 2.0}]
puts [format "top_clock_balance: tile insertion delay %.1f ps" $::tile_insertion]

# =============================================================================
# Tile tree
# =============================================================================

proc add_buffer {name x y input_net} {
  set master [[ord::get_db] findMaster $::tree_buffer]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_x {terms} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [lindex [pin_centre $term] 0]}]
  }
  return [expr {$sum / [llength $terms]}]
}

# The tile tree hangs on the register tree's trunk, the first net below the
# clock port that branches. Every stage above it is then shared by tiles and
# registers, and paths between them get common-path credit for it.
set trunk_net [$::block findNet clk]
while {[llength [$trunk_net getITerms]] == 1} {
  set load [lindex [$trunk_net getITerms] 0]
  set next NULL
  foreach term [[$load getInst] getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set next [$term getNet]
    }
  }
  if {$next eq "NULL"} {
    break
  }
  set trunk_net $next
}
set trunk_driver [[$trunk_net getFirstOutput] getInst]
lassign [$trunk_driver getLocation] trunk_x trunk_y
set trunk_y [expr {$trunk_y / double($::dbu)}]
puts "top_clock_balance: tile tree on [$trunk_net getName], driven by [$trunk_driver getName]"

set die   [$::block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $::dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $::dbu}]

set quadrant_pins [dict create]
foreach term $::tile_clock_pins {
  lassign [pin_centre $term] x y
  set quadrant "[expr {$x < $die_x ? "w" : "e"}][expr {$y < $die_y ? "s" : "n"}]"
  dict lappend quadrant_pins $quadrant $term
}

# One buffer a half beside the trunk driver, one a quadrant in the channel
# above its lower tiles, and one above each tile pin. Without the last, the
# wire over the upper tile gave the far pins 260 ps of slew.
foreach side {w e} {
  set side_pins [concat [dict get $quadrant_pins ${side}n] [dict get $quadrant_pins ${side}s]]
  set side_net  [add_buffer tile_clock_$side [mean_x $side_pins] $trunk_y $trunk_net]
  foreach half {n s} {
    set terms [dict get $quadrant_pins $side$half]
    set y_low [tcl::mathfunc::min {*}[lmap term $terms {lindex [pin_centre $term] 1}]]
    set quadrant_net [add_buffer tile_clock_$side$half [mean_x $terms] \
                        [expr {$y_low + 3.0}] $side_net]
    foreach term $terms {
      lassign [pin_centre $term] x y
      set name "tile_clock_[regsub -all {[^A-Za-z0-9]+} [[$term getInst] getName] _]"
      $term connect [add_buffer $name $x [expr {$y + 3.0}] $quadrant_net]
    }
  }
}

detailed_placement
estimate_parasitics -placement

foreach name [list [$trunk_driver getName] tile_clock_w tile_clock_wn] {
  puts [format "top_clock_balance: %-20s output at %.1f ps" $name \
    [get_property [get_pins $name/Y] arrival_max_rise]]
}

# =============================================================================
# Leaf groups
# =============================================================================

# A leaf is a net that drives clock pins. Only those pins move behind a
# balancing buffer, since the same net can feed clock gates and buffers of
# later levels. Its target is the latest leaf of
# its clock; tile pins count with the tile's insertion delay.
proc leaf_groups {clock_name} {
  set groups [dict create]
  set ::leaf_pins [dict create]
  set pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
  if {$clock_name eq "clk"} {
    foreach tile [get_cells -hierarchical -filter "ref_name == abw_tile"] {
      lappend pins [get_pins -of_objects $tile -filter "name == clk"]
    }
  }
  foreach pin $pins {
    set term [sta::sta_to_db_pin $pin]
    set net  [$term getNet]
    set offset [expr {[[[$term getInst] getMaster] getName] eq "abw_tile" ? $::tile_insertion : 0.0}]
    set arrival [expr {[get_property $pin arrival_max_rise] + $offset}]
    dict lappend groups [$net getName] $arrival
    dict lappend ::leaf_pins [$net getName] $pin
  }
  set means [dict create]
  dict for {name arrivals} $groups {
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    dict set means $name [expr {$sum / [llength $arrivals]}]
  }
  return $means
}

proc report_leaves {label clock_name} {
  set groups [leaf_groups $clock_name]
  set means  [lsort -real [dict values $groups]]
  puts [format "top_clock_balance: %-6s %-8s %4d leaves, mean arrival %.1f to %.1f ps" \
    $label $clock_name [llength $means] [lindex $means 0] [lindex $means end]]
  foreach {name mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $groups] 0 9] {
    puts [format "top_clock_balance:   %-60s %7.1f" $name $mean]
  }
}

# =============================================================================
# Balancing
# =============================================================================

# Each round walks the tree from the clock port. A net whose every leaf below
# is late by more than the tolerance gets one buffer ahead of all its loads,
# which delays the whole branch at once; otherwise the walk goes on to the
# branches below it, and a leaf's own clock pins get a buffer of their own.
proc tree_children {net} {
  set children {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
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
  set name [$net getName]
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

proc delay_branch {net pins} {
  set driver [[$net getFirstOutput] getInst]
  set box    [$driver getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  if {[llength $pins] > 0} {
    insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$net getName]] \
      -load_pins $pins -location $location -buffer_name balance_$::inserted
  } else {
    insert_buffer -buffer_cell $::balance_buffer -net [get_nets [$net getName]] \
      -location $location -buffer_name balance_$::inserted
  }
  incr ::inserted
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
  set children [tree_children $net]
  set count 0
  if {[dict exists $deficits $name] && [dict get $deficits $name] > $::balance_tolerance} {
    delay_branch $net [dict get $::leaf_pins $name]
    incr count
  }
  foreach child $children {
    incr count [balance_walk $child $deficits]
  }
  return $count
}

set ::inserted 0
foreach clock_name {clk ring_clk} {
  report_leaves before $clock_name
  set target [tcl::mathfunc::max {*}[dict values [leaf_groups $clock_name]]]
  set root   [$::block findNet $clock_name]

  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set deficits [dict create]
    dict for {name mean} [leaf_groups $clock_name] {
      dict set deficits $name [expr {$target - $mean}]
    }
    set ::branch_least [dict create]
    branch_deficit $root $deficits
    if {[balance_walk $root $deficits] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  report_leaves after $clock_name
}
puts "top_clock_balance: $::inserted balancing buffers"
