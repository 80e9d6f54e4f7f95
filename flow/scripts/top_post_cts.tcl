# =============================================================================
# top_post_cts.tcl : tile tree, balancing, SRAM clock, then repair
# =============================================================================

source [file join [file dirname [info script]] top_clock_balance.tcl]

# =============================================================================
# Clock nets after balancing
# =============================================================================

# Tree buffers that the builder put over the tiles are legalized into the
# channels, sometimes far from their parents, which leaves long leaf wires.
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# =============================================================================
# SRAM clock
# =============================================================================

# The SRAM needs 50 ps of hold on every input at every corner. It is clocked
# from a tree buffer ahead of the leaf of its nearest register, by a buffer
# of its own, so that its clock leads the registers that write it by about
# sram_lead at the slow corner and its inputs need no hold buffers. The read
# path gains the same lead.
set sram_lead 120.0

set block [ord::get_db_block]
lassign [pin_centre $::sram_clock_pin] sram_x sram_y

set best_net      NULL
set best_distance -1
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set net  [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_centre $term] x y
  set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best_net      $net
    set best_distance $distance
    set best_pin      $pin
  }
}
if {$best_net eq "NULL"} {
  error "top_post_cts: no register leaf net found for the SRAM clock"
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
    arrival_max_rise]
}

set leaf_arrival [get_property $best_pin arrival_max_rise]
set source_net   $best_net
while {$leaf_arrival - [driver_arrival $source_net] < $sram_lead + 30.0} {
  set driver [[$source_net getFirstOutput] getInst]
  if {![string match "BUF*" [[$driver getMaster] getName]]} {
    break
  }
  set source_net [[$driver findITerm A] getNet]
}
$::sram_clock_pin connect [add_buffer sram_clock [expr {$sram_x + 3.0}] $sram_y $source_net]
detailed_placement
estimate_parasitics -placement
set sram_pin     [get_pins [get_name [get_cells -filter "ref_name == fakeram7_256x32" *]]/clk]
set sram_arrival [get_property $sram_pin arrival_max_rise]
puts [format "top_post_cts: SRAM clock from %s at %.1f ps, nearest register at %.1f ps" \
  [$source_net getName] $sram_arrival $leaf_arrival]

# Port budgets against the built tree, then repair. Hold repair at the top
# needs more buffers than the default share of the cell count.
set ::clock_tree_built 1
read_sdc $::env(ABW_SDC_FILE)

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Long band nets get repeaters ahead of timing repair, with the slew margin
# that routing needs.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
