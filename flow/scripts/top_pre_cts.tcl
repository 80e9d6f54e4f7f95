# =============================================================================
# top_pre_cts.tcl : macro clock pins off the tree builder's tree
# =============================================================================

# The tree builder puts the SRAM and the tiles on one macro tree, balanced
# coarsely against the registers. Their clock pins are cut here, and after
# the build the SRAM and the tiles get branches of their own from the trunk
# (top_clock_balance.tcl).
set block [ord::get_db_block]
set sram  [$block findInst u_control.u_scheduler.u_table.u_ram]
if {$sram eq "NULL"} {
  error "top_pre_cts: SRAM instance not found"
}
set ::sram_clock_pin [$sram findITerm clk]
$::sram_clock_pin disconnect

set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "abw_tile"} {
    set term [$inst findITerm clk]
    $term disconnect
    lappend ::tile_clock_pins $term
  }
}
if {[llength $::tile_clock_pins] != 16} {
  error "top_pre_cts: [llength $::tile_clock_pins] tile clock pins, 16 expected"
}

# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um.
# With the tree on M4 to M7, clock arrivals after global routing came within
# 22 ps of this estimate at every register, while the platform's value put
# them about 90 ps later on average.
set_wire_rc -clock -layer M5
