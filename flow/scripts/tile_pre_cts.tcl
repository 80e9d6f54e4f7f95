# =============================================================================
# tile_pre_cts.tcl : clock wire estimate for the tile's tree
# =============================================================================

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 and M5, about 20 ohm/um. The setting holds through post-tree repair.
set_wire_rc -clock -layer M5
