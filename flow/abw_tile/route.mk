# =============================================================================
# route.mk : clock tree and repair settings of abw_tile
# =============================================================================

# =============================================================================
# Clock tree
# =============================================================================

# The builder's latency balancer padded the gated branches with whole
# buffer stages of its own estimate, which left the clock gates' outputs
# 74 ps apart. It is turned off here, and tile_clock_balance.tcl evens the
# leaves after the build (post_cts.tcl). The buffer distance drops the
# branch-point stage that wide gated trees got.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -distance_between_buffers 100

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/tile_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Hold repair after the tree and after global routing may use the library's
# hold delay cells, which DONT_USE_CELLS bars otherwise (delay_cells.tcl).
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/delay_cells.tcl
