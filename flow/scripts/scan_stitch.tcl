# =============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# Helpers
# =============================================================================

proc scan_center {rect} {
  list [expr {([$rect xMin] + [$rect xMax]) / 2}] \
       [expr {([$rect yMin] + [$rect yMax]) / 2}]
}

proc scan_port_xy {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 7201 "scan_stitch: no port $name"
  }
  scan_center [[lindex [$port getBPins] 0] getBBox]
}

proc scan_is_sync_first {name} {
  string match "*u_sync*stage1_q*" $name
}

# Orders flops {name x y} in horizontal stripes of equal count, walking each
# stripe the other way from the last. Stripe height follows the mean flop
# pitch, which minimizes wire for a uniform spread.
proc scan_serpentine {flops start_x north_first} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set stripes [expr {max(1, round(sqrt($count * $height / (2.0 * $width))))}]
  set center  [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]

  set by_y [lsort -integer -index 2 [expr {$north_first ? "-decreasing" : "-increasing"}] $flops]
  set ascending [expr {$start_x <= $center}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last  [expr {($stripe + 1) * $count / $stripes - 1}]
    set row   [lrange $by_y $first $last]
    lappend order {*}[lsort -integer -index 1 \
      [expr {$ascending ? "-increasing" : "-decreasing"}] $row]
    set ascending [expr {!$ascending}]
  }
  return $order
}

# Orders flops by the net on their clock pin, each group as a serpentine,
# and the groups by the middle of their x span from start_x. Consecutive
# flops then share a branch of the clock tree, and few scan hops need hold
# repair.
proc scan_by_clock {block flops start_x north_first} {
  set groups [dict create]
  foreach flop $flops {
    set net [[[$block findInst [lindex $flop 0]] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set means {}
  dict for {name members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    lappend means [list $name [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set center [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
  set means [lsort -real -index 1 [expr {$start_x <= $center ? "-increasing" : "-decreasing"}] $means]
  set order {}
  foreach entry $means {
    lappend order {*}[scan_serpentine [dict get $groups [lindex $entry 0]] $start_x $north_first]
  }
  return $order
}

# Second stage of a synchronizer, at most one inverter or buffer away
proc scan_second_stage {block name} {
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [$net getITerms] {
        set inst   [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] && [[$pin getMTerm] getName] eq "D"} {
          return [$inst getName]
        }
        if {[regexp {^(INV|BUF)} $master] && [$pin isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  utl::error FLW 7207 "scan_stitch: no second stage found after $name"
}

# Puts each first stage right ahead of its second stage, so that in every
# mode its output feeds that one flop only and never ends a chain.
proc scan_insert_first_stages {order first_stages} {
  set result {}
  foreach flop $order {
    if {[dict exists $first_stages [lindex $flop 0]]} {
      lappend result [dict get $first_stages [lindex $flop 0]]
    }
    lappend result $flop
  }
  return $result
}

# Parts of a list, equal to one item
proc scan_split {items parts} {
  set count  [llength $items]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] \
      [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Moves the load of a tied output port onto net. Buffers between the port
# and its tie cell stay; a tie cell left without loads is removed.
proc scan_drive_port {block port_name net} {
  set port     [$block findBTerm $port_name]
  set consumer $port
  set old_net  [$port getNet]
  while {$old_net ne "NULL"} {
    set driver ""
    foreach pin [$old_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "TIE*" $master]} {
      break
    }
    if {![string match "BUF*" $master]} {
      utl::error FLW 7202 "scan_stitch: $port_name is driven by $master, not a tie"
    }
    set consumer [$inst findITerm A]
    set old_net  [$consumer getNet]
  }

  $consumer disconnect
  $consumer connect $net

  if {$old_net eq "NULL" || [llength [$old_net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach pin [$old_net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $old_net
}

# Chain connection, returning the last output net
proc scan_connect {block chain flops source_net} {
  set net $source_net
  set index 0
  foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${chain}_$index"]
      $output connect $net
    }
    incr index
  }
  return $net
}

# =============================================================================
# Placement
# =============================================================================

# ORFS skips the placement without I/Os when every pin is fixed, as here, so
# the flops get their locations from a placement of our own. The next step
# places everything again from the start.
set unplaced 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# =============================================================================
# Flops by clock domain
# =============================================================================

# A synchronizer's first stages are left out of the ordering and go back in
# ahead of their second stages.
set domains      [dict create]
set first_stages [dict create]
set total        0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL"} {
    utl::error FLW 7203 "scan_stitch: [$inst getName] has no clock domain"
  }
  set flop [list [$inst getName] {*}[scan_center [$inst getBBox]]]
  incr total
  if {[scan_is_sync_first [$inst getName]]} {
    dict set first_stages [scan_second_stage $block [$inst getName]] $flop
  } else {
    dict lappend domains [$property getValue] $flop
  }
}

# =============================================================================
# Chain plan
# =============================================================================

# Each chain is {name domain source flops sink}. A sink is an output port or
# the scan input pin of a tile, which continues the chain through the tiles.
set chains {}

if {[$block getName] eq "abw_tile"} {
  # Two chains from the north pins to the south pins, each taking one half
  # of the flops by x, in groups of one clock gate each.
  set halves [scan_split [lsort -integer -index 1 [dict get $domains clk]] 2]
  set pins [lsort -integer -index 1 [lmap chain {0 1} {
    list $chain {*}[scan_port_xy $block "scan_in\[$chain\]"]
  }]]
  foreach pin $pins half $halves {
    set chain [lindex $pin 0]
    set order [scan_insert_first_stages [scan_by_clock $block $half [lindex $pin 1] 1] $first_stages]
    lappend chains [list $chain clk "scan_in\[$chain\]" $order "scan_out\[$chain\]"]
  }
} else {
  # Chains 2c and 2c+1 run from their input pins through the tiles of column
  # c and end on the core flops of the c-th quarter by x. Each output pin is
  # then driven by a top flop and not from the far tile row, whose clock-tree
  # latency and wire left scan_out without its output budget (top-place-2).
  # The segment is reversed from a serpentine that starts at the west pins,
  # so that it ends on its westmost stripe.
  set pool [dict get $domains clk]
  set eighths [scan_split [lsort -integer -index 1 $pool] 8]
  for {set column 0} {$column < 4} {incr column} {
    set tile [$block findInst "tile_row\\\[3\\\].tile_col\\\[$column\\\].u_tile"]
    if {$tile eq "NULL"} {
      utl::error FLW 7204 "scan_stitch: no tile in row 3, column $column"
    }
    set pins [lsort -integer -index 1 [lmap k {0 1} {
      list $k {*}[scan_center [[$tile findITerm "scan_out\[$k\]"] getBBox]]
    }]]
    foreach pin $pins segment [lrange $eighths [expr {2 * $column}] [expr {2 * $column + 1}]] {
      set k      [lindex $pin 0]
      set chain  [expr {2 * $column + $k}]
      set output "scan_out\[$chain\]"
      set order [lreverse [scan_by_clock $block $segment [lindex [scan_port_xy $block $output] 0] 0]]
      set order [scan_insert_first_stages $order $first_stages]
      lappend chains [list $chain clk [$tile findITerm "scan_out\[$k\]"] $order $output]
    }
  }

  # Chain 8 holds the ring clock's flops, between two pins of the west edge.
  set ring_flops [dict get $domains ring_clk]
  set input_y [lindex [scan_port_xy $block "scan_in\[8\]"] 1]
  set ys [lsort -integer [lmap flop $ring_flops {lindex $flop 2}]]
  set north_first [expr {$input_y > [lindex $ys [expr {[llength $ys] / 2}]]}]
  set order [scan_insert_first_stages [scan_by_clock $block $ring_flops 0 $north_first] $first_stages]
  lappend chains [list 8 ring_clk "scan_in\[8\]" $order "scan_out\[8\]"]
}

set planned 0
foreach chain $chains {
  incr planned [llength [lindex $chain 3]]
  if {[scan_is_sync_first [lindex $chain 3 end 0]]} {
    utl::error FLW 7208 "scan_stitch: chain [lindex $chain 0] ends on a synchronizer"
  }
}
if {$planned != $total} {
  utl::error FLW 7205 "scan_stitch: $planned of $total scan flops are in a chain"
}

# =============================================================================
# Stitch and chain file
# =============================================================================

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of [$block getName], from input to output. Parity is the"
puts $chain_file "# number of inversions from the chain input, modulo 2, counting this"
puts $chain_file "# level's flops. A tile pin stands for that tile's own chain."
puts $chain_file [format "# %-5s  %-6s  %-70s  %s" chain order instance parity]

foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain number domain input flops sink

  if {[string match "scan_in*" $input]} {
    set entries [list [list $input 0]]
    set port [$block findBTerm $input]
    set source_net [$port getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_in_$number"]
      $port connect $source_net
    }
  } else {
    # Tile column: the RTL wires the input pin through the tiles, so follow
    # them from row 0 and cut the last tile's output from the output pin.
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set entries [list [list "scan_in\[$number\]" 0]]
    set parity  0
    while {1} {
      set tile_pin ""
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock] && [$pin isInputSignal]} {
          set tile_pin $pin
        }
      }
      if {$tile_pin eq ""} {
        utl::error FLW 7206 "scan_stitch: chain $number leaves the tiles early"
      }
      set tile [$tile_pin getInst]
      set pin_name [[$tile_pin getMTerm] getName]
      lappend entries [list "[$tile getName]/$pin_name" $parity]
      set output_pin [$tile findITerm [string map {scan_in scan_out} $pin_name]]
      set net [$output_pin getNet]
      if {$output_pin eq $input} {
        break
      }
    }
    set source_net $net
    [$block findBTerm $sink] disconnect
  }
  set last_net [scan_connect $block $number $flops $source_net]

  if {[string match "scan_in*" $input]} {
    set parity 0
  }
  foreach flop $flops {
    set parity [expr {1 - $parity}]
    lappend entries [list [lindex $flop 0] $parity]
  }

  if {[string match "scan_in*" $input]} {
    scan_drive_port $block $sink $last_net
  } else {
    [$block findBTerm $sink] connect $last_net
  }
  lappend entries [list $sink $parity]

  set order 0
  foreach entry $entries {
    puts $chain_file [format "  %-5s  %-6s  %-70s  %s" $number $order {*}$entry]
    incr order
  }
  utl::report [format "scan_stitch: chain %d  %-8s  %5d flops of this level" \
    $number $domain [llength $flops]]
}
close $chain_file
