# =============================================================================
# top_clock_balance.tcl : tile and SRAM branches, leaf balancing at the top
# =============================================================================

# Sourced after the tree builder has clocked the top's registers, with the
# tiles' and the SRAM's clock pins still cut (top_pre_cts.tcl). Branches of
# their own reach the tile pins and the SRAM. Every leaf is then delayed
# until its registers, the flops inside its tile or the SRAM's lead meet the
# latest leaf, at every corner of the session.

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# Balancing buffers share the tree's Vt, so that every branch scales alike
# from one corner to the next.
set ::tree_buffer       BUFx24_ASAP7_75t_SL
set ::balance_tolerance 12.0
set ::balance_rounds    16

# =============================================================================
# Tile insertion delay
# =============================================================================

# The midpoint of the view's earliest and latest flop arrival stands for the
# mean arrival inside the tile, at each corner of the session.
proc clock_tree_path {text type} {
  set start [string first "timing_type : $type;" $text]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    error "top_clock_balance: no $type arc in the tile view"
  }
  return $value
}

set ::corners $::env(CORNERS)
set ::tile_insertion [dict create]
foreach corner $::corners {
  set view_file [open $::env(TILE_VIEW_DIR)/abw_tile_$corner.lib]
  set view_text [read $view_file]
  close $view_file
  dict set ::tile_insertion $corner [expr {([clock_tree_path $view_text min_clock_tree_path]
                                          + [clock_tree_path $view_text max_clock_tree_path]) / 2.0}]
  puts [format "top_clock_balance: tile insertion delay %.1f ps at %s" \
    [dict get $::tile_insertion $corner] $corner]
}

# Arrival of the rising clock edge at a pin, midway between early and late,
# for each corner. The timer's pin properties give only the worst corner, so
# the vertex's paths are read one by one, each tagged with its corner. The
# property query first brings the vertex's arrivals up to date.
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
  foreach corner $::corners {
    if {![dict exists $arrivals $corner]} {
      error "top_clock_balance: no $corner arrival at [get_full_name $pin]"
    }
    dict set result $corner [expr {[tcl::mathop::+ {*}[dict get $arrivals $corner]]
                                   / [llength [dict get $arrivals $corner]]}]
  }
  return $result
}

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

# =============================================================================
# SRAM clock
# =============================================================================

# The SRAM needs 50 ps of hold on every input at every corner. Its clock
# leads the registers by sram_lead at the first corner, and by as much as a
# buffer chain scales at the others, so that its inputs need no hold buffers.
# The read path gains the same lead. The SRAM gets a branch of its own from
# the trunk and is balanced with the leaves. Hung on a register branch after
# balancing, it made that branch 15 ps late.
set ::sram_lead 120.0

lassign [pin_centre $::sram_clock_pin] sram_x sram_y
set sram_net [add_buffer sram_clock_trunk [expr {($trunk_x / double($::dbu) + $sram_x) / 2.0}] \
                [expr {($trunk_y + $sram_y) / 2.0}] $trunk_net]
$::sram_clock_pin connect [add_buffer sram_clock [expr {$sram_x + 3.0}] $sram_y $sram_net]

detailed_placement
estimate_parasitics -placement

# =============================================================================
# Sink groups
# =============================================================================

# The builder clusters sinks without regard to the tiles, so a leaf can hold
# registers of two bands, or lie a channel away from its registers. Such
# leaf wires gave clock pins up to 90 ps of slew. A leaf buffer that drives
# only registers moves to the centroid of its largest group of sinks, and
# every other group that lies away from its driver gets a buffer of its own.
set ::sink_gap 30.0

proc sink_clusters {terms} {
  set clusters {}
  foreach term $terms {
    lassign [pin_centre $term] x y
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach other $cluster {
        lassign [pin_centre $other] ox oy
        if {max(abs($x - $ox), abs($y - $oy)) <= $::sink_gap} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$cluster
      } else {
        lappend rest $cluster
      }
    }
    set clusters [linsert $rest end [linsert $joined end $term]]
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
}

proc centroid {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [pin_centre $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

set leaf_sinks [dict create]
foreach clock_name {clk ring_clk} {
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[$term getNet] ne "NULL" && ![[[$term getInst] getMaster] isBlock]} {
      dict lappend leaf_sinks [[$term getNet] getName] $term
    }
  }
}

# Tree nets above the leaves are split the same way where a group of
# several loads lies away from its driver. Such nets spanned up to 130 um
# with 50 ps of wire delay, and after global routing their leaves came up
# to 22 ps early against the placement estimate.
set tree_loads [dict create]
foreach net [$::block getNets] {
  set output [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $output eq "NULL"
      || [dict exists $leaf_sinks [$net getName]]
      || [string match tile_clock* [[$output getInst] getName]]} {
    continue
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] > 2} {
    dict set tree_loads [$net getName] $loads
  }
}

set moved 0
set splits {}
dict for {name terms} [dict merge $leaf_sinks $tree_loads] {
  set net [$::block findNet $name]
  if {[$net getFirstOutput] eq "NULL"
      || ![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    continue
  }
  set driver   [[$net getFirstOutput] getInst]
  set clusters [sink_clusters $terms]
  lassign [pin_centre [$net getFirstOutput]] driver_x driver_y
  if {[dict exists $leaf_sinks $name] && [llength [$net getITerms]] - 1 == [llength $terms]} {
    lassign [centroid [lindex $clusters 0]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::sink_gap} {
      $driver setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      set driver_x $x
      set driver_y $y
      incr moved
    }
    set clusters [lrange $clusters 1 end]
  }
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::sink_gap
        && ([dict exists $leaf_sinks $name] || [llength $cluster] > 1)} {
      lappend splits $name $cluster
    }
  }
}
detailed_placement
estimate_parasitics -placement

set split 0
foreach {name cluster} $splits {
  insert_buffer -buffer_cell $::tree_buffer -net [get_nets $name] \
    -load_pins [lmap term $cluster {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}] \
    -location [centroid $cluster] -buffer_name sink_split_$split
  incr split
}
puts "top_clock_balance: $moved leaf buffers moved, $split sink groups split off"

# Long tree wires are buffered before the leaves are measured. Done after
# balancing, this changed six branches that were already balanced.
repair_clock_nets
detailed_placement
estimate_parasitics -placement

foreach name [list [$trunk_driver getName] tile_clock_w tile_clock_wn] {
  puts [format "top_clock_balance: %-20s output at %.1f ps" $name \
    [get_property [get_pins $name/Y] arrival_max_rise]]
}

# A balancing buffer's delay at each corner, relative to the first
set buffer_input  [corner_arrivals [get_pins tile_clock_w/A]]
set buffer_output [corner_arrivals [get_pins tile_clock_w/Y]]
set first [lindex $::corners 0]
set ::corner_scale [dict create]
foreach corner $::corners {
  dict set ::corner_scale $corner [expr {([dict get $buffer_output $corner] - [dict get $buffer_input $corner])
                                        / ([dict get $buffer_output $first] - [dict get $buffer_input $first])}]
}
puts "top_clock_balance: buffer delay scale by corner $::corner_scale"

# =============================================================================
# Leaf groups
# =============================================================================

# A leaf is a net that drives clock pins. Only those pins move behind a
# balancing buffer, since the same net can feed clock gates and buffers of
# later levels. Tile pins count with the tile's insertion delay, and the
# SRAM's with its lead. Leaf means are kept for each corner.
proc leaf_groups {clock_name} {
  set groups [dict create]
  set ::leaf_pins [dict create]
  set pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
  if {$clock_name eq "clk"} {
    foreach macro [get_cells -filter "ref_name == abw_tile || ref_name == fakeram7_256x32" *] {
      lappend pins [get_pins -of_objects $macro -filter "name == clk"]
    }
  }
  foreach pin [lsort -unique $pins] {
    set term   [sta::sta_to_db_pin $pin]
    set net    [$term getNet]
    set master [[$term getInst] getMaster]
    set arrivals [corner_arrivals $pin]
    foreach corner $::corners {
      if {[$master getName] eq "abw_tile"} {
        set offset [dict get $::tile_insertion $corner]
      } elseif {[$master isBlock]} {
        set offset [expr {$::sram_lead * [dict get $::corner_scale $corner]}]
      } else {
        set offset 0.0
      }
      dict lappend groups [$net getName] $corner [expr {[dict get $arrivals $corner] + $offset}]
    }
    dict lappend ::leaf_pins [$net getName] $pin
  }
  set means [dict create]
  dict for {name values} $groups {
    foreach corner $::corners {
      set sum 0.0
      set count 0
      foreach {key value} $values {
        if {$key eq $corner} {
          set sum [expr {$sum + $value}]
          incr count
        }
      }
      dict set means $name $corner [expr {$sum / $count}]
    }
  }
  return $means
}

# The latest leaf mean at each corner
proc leaf_targets {groups} {
  set targets [dict create]
  foreach corner $::corners {
    dict set targets $corner [tcl::mathfunc::max {*}[lmap {name means} $groups {dict get $means $corner}]]
  }
  return $targets
}

# A leaf's shortfall, in delay at the first corner. With two corners the
# residuals then have equal size and opposite sign, which keeps a branch
# that scales unlike the others (a tile's own tree) centred between them.
proc leaf_deficits {groups targets} {
  set deficits [dict create]
  set scale_sum [tcl::mathop::+ {*}[dict values $::corner_scale]]
  dict for {name means} $groups {
    set sum 0.0
    foreach corner $::corners {
      set sum [expr {$sum + [dict get $targets $corner] - [dict get $means $corner]}]
    }
    dict set deficits $name [expr {$sum / $scale_sum}]
  }
  return $deficits
}

proc report_leaves {label clock_name} {
  set groups [leaf_groups $clock_name]
  foreach corner $::corners {
    set means [lsort -real [lmap {name leaf} $groups {dict get $leaf $corner}]]
    puts [format "top_clock_balance: %-6s %-8s %-5s %4d leaves, mean arrival %.1f to %.1f ps" \
      $label $clock_name $corner [llength $means] [lindex $means 0] [lindex $means end]]
  }
  set deficits [leaf_deficits $groups [leaf_targets $groups]]
  foreach {name deficit} [lrange [lsort -stride 2 -index 1 -real $deficits] 0 9] {
    puts [format "top_clock_balance:   %-60s %7.1f" $name $deficit]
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

# A leaf's own pins get their buffer at their centroid, since a buffer at
# the driver left single registers at the end of 100 um wires.
proc delay_branch {net pins} {
  if {[llength $pins] > 0} {
    insert_buffer -buffer_cell $::tree_buffer -net [get_nets [$net getName]] \
      -load_pins $pins -location [centroid [lmap pin $pins {sta::sta_to_db_pin $pin}]] \
      -buffer_name balance_$::inserted
  } else {
    set box [[[$net getFirstOutput] getInst] getBBox]
    insert_buffer -buffer_cell $::tree_buffer -net [get_nets [$net getName]] \
      -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
      -buffer_name balance_$::inserted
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
  set targets [leaf_targets [leaf_groups $clock_name]]
  set root    [$::block findNet $clock_name]

  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set deficits [leaf_deficits [leaf_groups $clock_name] $targets]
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

set sram_arrivals [corner_arrivals [get_pins -of_objects \
  [get_cells -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]]
foreach corner $::corners {
  puts [format "top_clock_balance: SRAM clock at %.1f ps at %s" [dict get $sram_arrivals $corner] $corner]
}
