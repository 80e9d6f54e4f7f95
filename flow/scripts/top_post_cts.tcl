# =============================================================================
# top_post_cts.tcl : tile tree, balancing, SRAM clock, then repair
# =============================================================================

source [file join [file dirname [info script]] top_clock_balance.tcl]

# The SRAM's clock pin joins the leaf net of the nearest register that the
# core clock reaches through buffers only, so the SRAM is clocked with the
# top's registers.
set block [ord::get_db_block]
set sram_box [$::sram_clock_pin getBBox]
set sram_x   [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
set sram_y   [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]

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
  set box      [$term getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sram_x)
                      + abs(([$box yMin] + [$box yMax]) / 2 - $sram_y)}]
  if {$best_distance < 0 || $distance < $best_distance} {
    set best_net      $net
    set best_distance $distance
  }
}
if {$best_net eq "NULL"} {
  error "top_post_cts: no register leaf net found for the SRAM clock"
}
$::sram_clock_pin connect $best_net
puts [format "top_post_cts: SRAM clock on %s, %.1f um from its nearest register" \
  [$best_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

# Port budgets against the built tree, then repair. Hold repair at the top
# needs more buffers than the default share of the cell count.
set ::clock_tree_built 1
read_sdc $::env(ABW_SDC_FILE)

set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
