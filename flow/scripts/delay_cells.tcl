# =============================================================================
# delay_cells.tcl : the library's hold delay cells in every timing repair
# =============================================================================

# The platform's *xp* pattern in DONT_USE_CELLS also bars HB1xp67 to
# HB4xp67, the library's hold delay cells, so hold repair was built from
# plain buffers only (BUFx2, about a third of HB4xp67's delay at FF). The
# pattern stays for synthesis, placement and slew repair, whose buffering
# should not take a delay cell, and each call of repair_timing_helper frees
# the delay cells for its run. The clock tree step calls the helper from
# the project's post-tree hook; the global route step calls it from the
# flow's own script, after it has set DONT_USE_CELLS again, so this file is
# also the global route step's PRE_GLOBAL_ROUTE_TCL.

set ::hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper

  proc ::repair_timing_helper {args} {
    set cells [get_lib_cells $::hold_delay_cells]
    if {[llength $cells] == 0} {
      error "delay_cells: no hold delay cell in the loaded libraries"
    }
    unset_dont_use $cells
    puts "delay_cells: [llength $cells] hold delay cells free for repair_timing"
    set failed [catch {uplevel 1 [list ::flow_repair_timing_helper {*}$args]} message options]
    set_dont_use $cells
    return -options $options $message
  }
}
