# =============================================================================
# abw_tile.sdc : tile timing constraints for every mode
# =============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the function clock with scan_en free, so shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "abw_tile.sdc: unknown mode $mode"
}

# =============================================================================
# Clock
# =============================================================================

set clock_period [dict get {flow 941 func 941 shift 10000} $mode]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Timing views are written with an undriven clock port, because
# write_timing_model adds the driver's delay to every arc of the view.
if {![info exists ::env(WRITE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# =============================================================================
# Mode
# =============================================================================

if {$mode eq "func"} {
  # Function mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
  # Shift mode holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
}

# =============================================================================
# Port budgets
# =============================================================================

# Every tile input is captured by a flop right behind its pin and every output
# leaves a flop, so each path between the levels is a single wire hop.
#
# Inputs. The north band's launch registers reach tile row 3 over about
# 300 um of M7 (12.5 ohm/um, 0.15 fF/um). Buffered every 100 um this is about
# 150 ps at SS, and 60 ps of clock to output makes about 210 ps. The top gets
# 560 ps, which leaves it 350 ps for detours and the drop through the channel,
# and leaves the tile 941 - 28 - 560 = 353 ps from pin to flop.
#
# Outputs. The result chain hops one tile, about 85 um, and its ready goes
# back the same way. An output budget of 460 ps leaves the sender 453 ps from
# flop to pin. Sender and receiver together then use at most 806 ps of the
# 913 ps after uncertainty, so 107 ps are left for the wire across the channel.
#
# Hold. Every input is launched by a flop, at the top or in the tile above,
# whose clock to output is at least 28 ps at FF (27 ps derated), and the top
# aligns the tile clock pins with its own registers. Inputs therefore arrive
# no earlier than 25 ps, which keeps hold buffers out of the tile where a
# real hop needs none.
#
# Shift mode gives every port 40% of the 10 ns period.
set input_budget  [dict get {flow 560 func 560 shift 4000} $mode]
set output_budget [dict get {flow 460 func 460 shift 4000} $mode]
set input_early   25

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max $input_budget  [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min $input_early   [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $output_budget [all_outputs]
set_output_delay {*}$core_clock -min 0              [all_outputs]

# =============================================================================
# Flow only
# =============================================================================

if {$mode eq "flow"} {
  # scan_en is left free in the flow but only changes at the 10 ns shift
  # clock, so its setup paths get ten core cycles instead of one.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # The hold check of those paths stays at the launching edge.
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
