FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_CORES ?= 4
FLOW_RTL ?= $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))
LANES ?= 2

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ouse_acq/base
FLOW_KEYS = $(FLOW_WORK)/keys
FLOW_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_PLACED_PATH = $(patsubst $(FLOW_PROJECT)/%,%,$(FLOW_PLACED))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_SCRIPTS)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) LANES=$(LANES) RTL_FILES="$(FLOW_RTL)"

# STAGE INPUTS
# A stage is run again only when the content of its inputs or of an earlier stage's inputs changes.
FLOW_SYNTH_INPUTS = $(FLOW_SCRIPTS)/config.mk $(FLOW_SCRIPTS)/synth.mk $(FLOW_SCRIPTS)/canon_netlist.py $(FLOW_RTL)
FLOW_FLOORPLAN_INPUTS = $(FLOW_SCRIPTS)/floorplan.mk $(FLOW_SCRIPTS)/outline.tcl $(FLOW_SCRIPTS)/scan.tcl \
  $(FLOW_SCRIPTS)/ouse_acq_footprint.def $(FLOW_SCRIPTS)/footprint_pins.tcl \
  $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/tracks.tcl $(FLOW_SCRIPTS)/layers.tcl \
  $(wildcard $(FLOW_PROJECT)/constraints/*.sdc)
FLOW_GLOBAL_PLACE_INPUTS = $(FLOW_SCRIPTS)/place.mk $(FLOW_SCRIPTS)/supplies.tcl
FLOW_PLACE_INPUTS = $(FLOW_SCRIPTS)/place.mk $(FLOW_SCRIPTS)/supplies.tcl $(FLOW_SCRIPTS)/spares.tcl
FLOW_GLOBAL_PLACE_INPUTS += $(FLOW_SCRIPTS)/scan_stitch.tcl
FLOW_CTS_INPUTS = $(FLOW_SCRIPTS)/cts.mk $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/parasitics.tcl $(FLOW_SCRIPTS)/post_cts.tcl \
  $(FLOW_SCRIPTS)/clock_arrivals.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SCRIPTS)/slack.tcl \
  $(FLOW_SCRIPTS)/rebuffer_chains.tcl
FLOW_GLOBAL_ROUTE_INPUTS = $(FLOW_SCRIPTS)/route.mk $(FLOW_SCRIPTS)/pre_global_route.tcl $(FLOW_SCRIPTS)/global_route.tcl \
  $(FLOW_SCRIPTS)/post_global_route.tcl
FLOW_ROUTE_INPUTS = $(FLOW_SCRIPTS)/route.mk $(FLOW_SCRIPTS)/decap.tcl $(FLOW_SCRIPTS)/pre_detail_route.tcl \
  $(FLOW_SCRIPTS)/post_detail_route.tcl
FLOW_FINISH_INPUTS = $(FLOW_SCRIPTS)/finish.mk
FLOW_VIEWS_INPUTS = $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/scan_chains.tcl

# Arguments: stage, earlier stage, inputs, extra key text, result, commands.
define flow_stage
	@mkdir -p $(FLOW_KEYS)
	@key=$$( { cat $(FLOW_KEYS)/$(2) 2>/dev/null; echo "$(4)"; sha256sum $(3) | sed 's| $(FLOW_PROJECT)/| |'; } | sha256sum | cut -c1-40 ); \
	if [ -f $(5) ] && [ "$$key" = "$$(cat $(FLOW_KEYS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(5)"; \
	else \
	  rm -f $(FLOW_KEYS)/$(1) && cd $(FLOW_PROJECT) && $(6) && echo $$key > $(FLOW_KEYS)/$(1); \
	fi
endef

# FOOTPRINT
# The committed footprint DEF (die, rows and pins of release 1.2) is written by flow/footprint.py from release
# 1.2's final database, which commit 7808abd builds (make signoff-eco1, variant rev12):
#   make footprint FOOTPRINT_SOURCE=PATH/rev12/6_final.odb
.PHONY: footprint
footprint:
	@test -s "$(FOOTPRINT_SOURCE)" || { echo "FOOTPRINT_SOURCE must name release 1.2's 6_final.odb" >&2; exit 1; }
	openroad -python -exit $(FLOW_SCRIPTS)/footprint.py $(FOOTPRINT_SOURCE) $(FLOW_SCRIPTS)/ouse_acq_footprint.def

.PHONY: synth floorplan global_place place flow-ci cts global_route route finish views pictures eco

# Synthesis reads only the core period from the constraints. The flow SDC is copied in at the floorplan
# stage, so other constraint changes do not rerun synthesis.
FLOW_SYNTH_KEY = LANES=$(LANES) $(shell grep 'create_clock.*clk_core' $(FLOW_PROJECT)/constraints/ouse_acq_func.sdc) $(shell yosys -V)
# Yosys's order and numbering of its anonymous cells varies from run to run, so the netlist is put in a
# canonical order (flow/canon_netlist.py) and the layout follows from the RTL alone.
synth:
	$(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),$(FLOW_SYNTH_KEY),$(FLOW_RESULTS)/1_2_yosys.v,\
	  rm -f $(FLOW_RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys \
	  && python3 $(FLOW_SCRIPTS)/canon_netlist.py $(FLOW_RESULTS)/1_2_yosys.v)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),$(shell openroad -version),$(FLOW_RESULTS)/2_floorplan.odb,\
	  cp constraints/ouse_acq_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan)

# The pins are the footprint's, placed at the floorplan, so the pin placer is left out: it would move them.
global_place: floorplan
	$(call flow_stage,global_place,floorplan,$(FLOW_GLOBAL_PLACE_INPUTS),pins=footprint,$(FLOW_PLACED),\
	  $(ORFS) do-3_1_place_gp_skip_io && cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb \
	  && $(ORFS) do-3_3_place_gp)

place: global_place
	$(call flow_stage,place,global_place,$(FLOW_PLACE_INPUTS),,$(FLOW_RESULTS)/3_place.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# CI runs every check even after one has failed, and fails if any did.
flow-ci: global_place
	@cd $(FLOW_PROJECT) && status=0; \
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_setup.tcl RUN_LOG_NAME_STEM=check_setup FLOW_CHECKED=$(FLOW_PLACED) || status=1; \
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan FLOW_CHECKED=$(FLOW_PLACED) || status=1; \
	signoff run signoff/ouse_acq_g8.toml --early $(FLOW_PLACED_PATH) || status=1; \
	exit $$status

# PLACED TRIAL
# The worst setup paths by unit on the placed database, at the slow corner with ideal clocks.
.PHONY: placed-paths
placed-paths: place
	cd $(FLOW_PROJECT) && $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/placed_paths.tcl RUN_LOG_NAME_STEM=placed_paths \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb

# FINAL PATHS
# The ten worst setup paths of the last ECO round's layout at slow, with its slow view's parasitics.
.PHONY: final-paths
final-paths: eco
	cd $(FLOW_PROJECT) && $(ORFS) FLOW_VARIANT=eco$(FLOW_ECO_ROUNDS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/final_paths.tcl \
	  RUN_LOG_NAME_STEM=final_paths FINAL_ODB=$(FLOW_FINAL)/6_final.odb FINAL_SPEF=$(FLOW_FINAL)/views/ouse_acq_slow.spef

# CLOCK TREE TO GDS
cts: place
	$(call flow_stage,cts,place,$(FLOW_CTS_INPUTS),,$(FLOW_RESULTS)/4_cts.odb,\
	  $(ORFS) do-4_1_cts do-4_cts)

global_route: cts
	$(call flow_stage,global_route,cts,$(FLOW_GLOBAL_ROUTE_INPUTS),,$(FLOW_RESULTS)/5_1_grt.odb,\
	  $(ORFS) do-5_1_grt)

route: global_route
	$(call flow_stage,route,global_route,$(FLOW_ROUTE_INPUTS),,$(FLOW_RESULTS)/5_route.odb,\
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call flow_stage,finish,route,$(FLOW_FINISH_INPUTS),,$(FLOW_RESULTS)/6_final.gds,\
	  $(ORFS) do-finish do-gds)

# HAND-OFF VIEWS
# Each corner is timed in a session of its own, so that no view takes another corner's delays.
# Arguments: flow variant, its results folder.
FLOW_VIEW_CORNERS = slow typ fast
define flow_views
	rm -rf $(2)/views && mkdir -p $(2)/views \
	$(foreach corner,$(FLOW_VIEW_CORNERS),&& $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(2)/views \
	  && test -s $(2)/views/ouse_acq_$(corner).lib && test -s $(2)/views/ouse_acq_$(corner).spef) \
	&& $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains \
	&& test -s $(2)/scan_chains_final.txt \
	&& cp $(2)/6_final.gds $(2)/views/ouse_acq.gds \
	&& cp $(2)/6_final.v $(2)/views/ouse_acq.v \
	&& cp constraints/ouse_acq_func.sdc constraints/ouse_acq_shift.sdc $(2)/views \
	&& test -s $(2)/views/ouse_acq.lef
endef
FLOW_VIEWS = $(FLOW_RESULTS)/views
FLOW_VIEWS_KEY_INPUTS = $(FLOW_VIEWS_INPUTS) $(FLOW_PROJECT)/constraints/ouse_acq_func.sdc \
  $(FLOW_PROJECT)/constraints/ouse_acq_shift.sdc
views: finish
	$(call flow_stage,views,finish,$(FLOW_VIEWS_KEY_INPUTS),,$(FLOW_VIEWS)/ouse_acq.lef,\
	  $(call flow_views,base,$(FLOW_RESULTS)))

# Placement and routed congestion of the final layout, the last ECO round's.
pictures: eco
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(FLOW_FINAL)/6_final.odb \
	  PICTURE_ROUTED=1 PICTURE_DIR=$(FLOW_WORK) PICTURE_STEM=ouse_acq PICTURE_EXT=png

# ECO ROUNDS
# Each round repairs timing on the routed database of the round before, timed with that database's own
# extracted parasitics (its views), in a flow variant of its own: eco1 on the base flow's result, eco2 on
# eco1's, and so on. Each is followed by the flow's final report, GDS and views. The last round's result
# is the design that is signed off. ECO_EDITS names Tcl files of changes for the first round, which then
# does not repair: by default the port buffers are moved to their pins, far clock pins on branch nets to
# leaf nets, and on the setup paths near failing the buffers and gates left beyond a macro are removed or moved
# (flow/detours.tcl), and an SRAM tap that extraction left near the lead window's edge is resized
# (flow/sram_taps.tcl); the later rounds repair the timing with the parasitics of that layout. An empty ECO_EDITS makes the first round repair as well.
FLOW_ECO_ROUNDS ?= 3
FLOW_VARIANTS = $(FLOW_WORK)/results/ihp-sg13g2/ouse_acq
FLOW_FINAL = $(FLOW_VARIANTS)/eco$(FLOW_ECO_ROUNDS)
ECO_EDITS ?= $(FLOW_SCRIPTS)/port_buffers.tcl $(FLOW_SCRIPTS)/clock_sinks.tcl $(FLOW_SCRIPTS)/detours.tcl \
  $(FLOW_SCRIPTS)/sram_taps.tcl
FLOW_ECO_INPUTS = $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/decap.tcl $(ECO_EDITS) $(FLOW_VIEWS_KEY_INPUTS)
# Arguments: round, source results folder, edits.
define flow_eco_round
	rm -rf $(FLOW_VARIANTS)/eco$(1) && mkdir -p $(FLOW_VARIANTS)/eco$(1) \
	&& cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_VARIANTS)/eco$(1)/ \
	&& $(ORFS) FLOW_VARIANT=eco$(1) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(2) ECO_SPEF=$(2)/views/ouse_acq_%s.spef ECO_EDITS="$(3)" \
	&& test -s $(FLOW_VARIANTS)/eco$(1)/6_1_fill.odb \
	&& $(ORFS) FLOW_VARIANT=eco$(1) do-6_report do-gds \
	&& cp $(FLOW_VARIANTS)/eco$(1)/6_1_fill.sdc $(FLOW_VARIANTS)/eco$(1)/6_final.sdc \
	&& $(call flow_views,eco$(1),$(FLOW_VARIANTS)/eco$(1))
endef
eco: views
	$(call flow_stage,eco,views,$(FLOW_ECO_INPUTS),ROUNDS=$(FLOW_ECO_ROUNDS) EDITS=$(notdir $(ECO_EDITS)),$(FLOW_FINAL)/views/ouse_acq.lef,\
	  $(call flow_eco_round,1,$(FLOW_RESULTS),$(ECO_EDITS)) \
	  $(foreach round,$(wordlist 2,$(FLOW_ECO_ROUNDS),1 2 3 4 5 6 7 8 9),&& $(call flow_eco_round,$(round),$(FLOW_VARIANTS)/eco$(shell expr $(round) - 1),)))
