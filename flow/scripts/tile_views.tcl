# =============================================================================
# tile_views.tcl : one corner's timing view and the tile abstract
# =============================================================================

# The flow runs this once per corner with CORNERS holding that corner alone.
# With several corners loaded, every view would get the slow clock to output,
# which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_stage $::env(VIEW_SOURCE)
set tree_built   [expr {[string index $source_stage 0] >= 4}]
read_db $::env(RESULTS_DIR)/$source_stage.odb

# WRITE_TIMING_VIEW keeps the driving cell off the clock port.
set ::env(WRITE_TIMING_VIEW) 1
set ::clock_tree_built $tree_built
read_sdc $::env(ABW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $source_stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
