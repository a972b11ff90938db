# FLOORPLAN
# The die, the core and the signal pins are release 1.2's, read from the committed footprint DEF
# (flow/footprint.py wrote it), so that either grade drops into the same SoC floorplan.
export FOOTPRINT_DEF = $(FLOW_DIR)/ouse_acq_footprint.def
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO = 20
# The spectrum banks' x in release 1.2, which two of the footprint's supply pins follow.
export FLOORPLAN_BANK_X_UM = 597.12
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
