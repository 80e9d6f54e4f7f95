# =============================================================================
# serchio_abw.sdc : top-level timing constraints for every mode
# =============================================================================

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the function clocks with scan_en free, so shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "serchio_abw.sdc: unknown mode $mode"
}

# =============================================================================
# Clocks
# =============================================================================

set core_period [dict get {flow 941  func 941  shift 10000} $mode]
set ring_period [dict get {flow 5000 func 5000 shift 10000} $mode]

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The offset-table SRAM has a typical view only, so its delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Timing views are written with undriven clock ports, because
# write_timing_model adds the driver's delay to every arc of the view.
if {![info exists ::env(WRITE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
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
# Ports
# =============================================================================

# The ports are timed against the register nearest the mean clock arrival
# of the top's own registers. Flat timing, which also reads the tiles'
# netlists, defines top_mean_arrival to keep that reference with the tiles'
# registers in view (flow/scripts/flat_timing.tcl).
source /opt/signoff/sdc.tcl
if {[info commands ::top_mean_arrival] ne ""} {
  set core_clock [top_mean_arrival clk]
  set ring_clock [top_mean_arrival ring_clk]
} else {
  set core_clock [at_mean_arrival clk]
  set ring_clock [at_mean_arrival ring_clk]
}

# Inputs hold for no time after the reference edge, in every mode and in
# the flow. Up to release 1.2 the flow added 16 ps here, for flat timing's
# other reference alone.
set input_hold 0

# North edge: operand input and fetch descriptors
set north_budget [dict get {flow 380 func 380 shift 4000} $mode]
set north_inputs  [get_ports {op_data* op_valid fd_ready rst_n}]
set north_outputs [get_ports {op_ready fd_data* fd_valid}]

set_input_delay  {*}$core_clock -max $north_budget $north_inputs
set_input_delay  {*}$core_clock -min $input_hold   $north_inputs
set_output_delay {*}$core_clock -max $north_budget $north_outputs
set_output_delay {*}$core_clock -min 0             $north_outputs

# South edge: drain
set south_budget [dict get {flow 420 func 420 shift 4000} $mode]

set_input_delay  {*}$core_clock -max $south_budget [get_ports dr_ready]
set_input_delay  {*}$core_clock -min $input_hold   [get_ports dr_ready]
set_output_delay {*}$core_clock -max $south_budget [get_ports {dr_data* dr_valid}]
set_output_delay {*}$core_clock -min 0             [get_ports {dr_data* dr_valid}]

# West and east edges: passing gradient-reduction bus
set passing_budget [dict get {flow 470 func 470 shift 4000} $mode]

set_input_delay  {*}$core_clock -max $passing_budget [get_ports gr_in_*]
set_input_delay  {*}$core_clock -min $input_hold     [get_ports gr_in_*]
set_output_delay {*}$core_clock -max $passing_budget [get_ports gr_out_*]
set_output_delay {*}$core_clock -min 0               [get_ports gr_out_*]

# West edge: configuration ring
set ring_budget [dict get {flow 2000 func 2000 shift 4000} $mode]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]

set_input_delay  {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_clock -min $input_hold  $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0            [get_ports ring_out_*]

# West edge: scan, chains 0 to 7 on the core clock and chain 8 on the ring clock
set scan_budget [dict get {flow 380 func 380 shift 4000} $mode]
set core_scan_inputs  {scan_en}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]

set_input_delay  {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_clock -min $input_hold  $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0            $core_scan_outputs
set_input_delay  {*}$ring_clock -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_clock -min $input_hold  [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0            [get_ports {scan_out[8]}]

# Chains 0 to 7 enter the tiles of row 0 straight from their input pins, and
# a tile's scan flops take scan_in only while scan_en is high. In function
# mode scan_en is held low, but the tiles' timing views can't see that, so
# the paths from these pins into the tiles are false there. make flat-timing
# proves it on the final netlists: with this exception lifted, every path
# from these pins ends at the SI pin of a scan flop whose SE the case
# analysis holds at 0, and in shift mode every such entry is live.
# The flow leaves scan_en free; there the pins count at the 10 ns shift clock
# like scan_en, and their hold check stays at the launching edge.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
if {$mode eq "func"} {
  set_false_path -from $chain_inputs
}
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from $chain_inputs
  set_multicycle_path -hold 9 -from $chain_inputs
}

# =============================================================================
# Clock crossings
# =============================================================================

# The ring clock is asynchronous to the core clock. Core-to-ring paths end on
# synchronizers or on data that the handshake holds still, so their delay is
# bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Core-to-ring paths have no fixed phase, so they get no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring-to-core paths end on synchronizers or on the handshake's held address
# and data, so their delay is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring-to-core paths have no fixed phase, so they get no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# =============================================================================
# Flow only
# =============================================================================

if {$mode eq "flow"} {
  # scan_en is left free in the flow but only changes at the 10 ns shift
  # clock, so its setup paths get ten core cycles instead of one.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # The hold check of those paths stays at the launching edge.
  set_multicycle_path -hold 9 -from [get_ports scan_en]

  # Into the ring clock's flops, the crossing's 941 ps bound would hold
  # scan_en to the core cycle counted from the registers' mean clock
  # arrival. Both sign-off modes hold scan_en constant, so these paths are
  # left out of the flow's repair.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}
