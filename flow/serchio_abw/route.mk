# =============================================================================
# route.mk : clock tree, repair and ECO settings of serchio_abw
# =============================================================================

# =============================================================================
# Clock tree
# =============================================================================

# The stock tree over the tiles' obstructions put the gated branches up to
# 225 ps apart. Without obstruction avoidance the branches are closer, and
# top_clock_balance.tcl evens the rest (run top-cts-1). SLVT buffers shorten
# the whole tree, and with it the derated part of every clock path.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
                  -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx24_ASAP7_75t_SL

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/top_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/top_post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Hold repair after the tree and after global routing may use the library's
# hold delay cells, which DONT_USE_CELLS bars otherwise (delay_cells.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/delay_cells.tcl

# =============================================================================
# Routed ECO
# =============================================================================

# flow/scripts/eco_route.tcl trims the register tree of clk by Vt swaps
# until its registers lie within 43 ps at SS (the clock report's limit is
# 47), lifts early tile branches to within 20 ps of the registers' mean (the
# limit is 30), then mends setup below +4 ps, hold below +4 ps and slew over
# 300 ps, on the routed database. Paths from input ports have targets of
# their own, by default the same.
export ECO_SKEW_CLOCK         = clk
export ECO_SKEW_TARGET        = 43
export ECO_TILE_OFFSET_TARGET = 20
export ECO_SETUP_TARGET       = 4
export ECO_HOLD_TARGET        = 4
export ECO_PORT_HOLD_TARGET   = 4
export ECO_SLEW_TARGET        = 300
