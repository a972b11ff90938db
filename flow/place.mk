# PLACEMENT
# The pins come from the footprint at the floorplan (FOOTPRINT_TCL), so the flow's pin placement is skipped.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# SPARE CELLS
# Clusters of spare cells are placed once the design is resized, so that no repair before them sees them, and
# every flop lies within reach of one.
export POST_RESIZE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_REACH_UM = 130

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
