# =============================================================================
# top_final_report.tcl : M8 and M9 resistance for the IR analysis
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the power-grid
# analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Scan stitching moves the scan_out ports off the last tiles' nets, which keep
# the ports' names. Written out, such a net and its port would be one name
# with two drivers, so the nets are renamed.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    $net rename "[regsub -all {[^A-Za-z0-9]+} [$port getName] _]tile"
  }
}
