# GLOBAL ROUTE
# The layer adjustments of global_route.tcl, and Metal4 blocked over the SRAMs until detailed routing is done.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# More rounds to clear overflow: 30 left three tiles in the gap between bank B and its correlation row (r10).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# Drivers, hold and antennas are repaired once more after global routing, with margins, so that detailed
# routing seldom needs another round (post_global_route.tcl).
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Setup margin of that last repair: global-route parasitics read long nets better than extraction does.
export GRT_SETUP_SLACK_MARGIN = 0.25

# DETAILED ROUTE
# Decap fills the row gaps before detailed routing (pre_detail_route.tcl), plain fill what routing leaves.
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
