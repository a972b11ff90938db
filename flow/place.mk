# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# Pins stand four tracks apart. Global routing gives Metal3 half its tracks, so a bus at two tracks would take
# every Metal3 track at the edge (run d1: 94 rounds to clear overflow).
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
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
