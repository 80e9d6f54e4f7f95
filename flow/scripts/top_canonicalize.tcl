# =============================================================================
# top_canonicalize.tcl : parameter-free tile black box for Yosys
# =============================================================================

# The tile has no parameters, but the slang front end hands its genvars to the
# black box as parameters, and the netlist readers reject the override that
# this leaves on every tile instance. Each such parameter is removed. The
# equals sign selects the black box, which selections otherwise skip.
set dump $::env(OBJECTS_DIR)/abw_tile_blackbox.il
tee -q -o $dump dump =abw_tile

set handle [open $dump]
set text [read $handle]
close $handle

foreach {line name} [regexp -all -inline {parameter \\(\S+)} $text] {
  setparam -unset $name t:abw_tile
}
