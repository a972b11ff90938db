CHECKS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_PROJECT := $(patsubst %/,%,$(dir $(CHECKS_DIR)))

OWN_CHECKS = check-insertion-delay check-fanout check-floorplan check-supply-pins check-sram-clocks check-idle-power check-scan-shift \
  check-four-state check-views check-feed-ir check-grid-em check-spares check-decap check-reserves

.PHONY: own-checks $(OWN_CHECKS) check-views-bad check-supply-pins-bad check-floorplan-bad check-sram-clocks-bad check-reserves-bad

# Every check runs even after one has failed, and own-checks fails if any did. Each runs from this file
# alone, so that own-checks works whichever makefile includes it.
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check || { status=1; echo "own-checks: $$check failed"; }; \
	done; \
	exit $$status

# The flow's paths and its ORFS call, when this file is used on its own.
ifndef FLOW_SCRIPTS
include $(CHECKS_PROJECT)/flow/flow.mk
endif

# INPUTS
# The final layout is the last ECO round's; placement and synthesis are the base flow's.
CHECK_RESULTS ?= $(FLOW_FINAL)
CHECK_FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
# The floorplan check takes the starting utilization from the synthesized database in this folder.
CHECK_SYNTH_RESULTS ?= $(FLOW_RESULTS)
CHECK_CHAIN_ORDER ?= $(wildcard $(CHECK_RESULTS)/scan_chains_final.txt)
CHECK_DESIGN ?= $(CHECKS_PROJECT)/design.json
CHECK_FOUR_STATE_NETLISTS ?= $(CHECK_SYNTH_NETLIST)
CHECK_PARASITICS ?= extract
CHECK_SDC ?= $(CHECKS_PROJECT)/constraints/ouse_acq_func.sdc
CHECK_VIEWS ?= $(CHECKS_PROJECT)/build/handoff
CHECK_SIGNOFF_REPORT ?= $(CHECKS_PROJECT)/build/signoff/ouse_acq_g8/report.json
# The die, rows and pins of release 1.2, which the floorplan and supply pin checks compare with the layout.
CHECK_FOOTPRINT_DEF ?= $(CHECKS_PROJECT)/flow/ouse_acq_footprint.def

# LIMITS
# The specification's figures; a tighter value serves to see a check fail.
CHECK_INSERTION_LIMIT_NS ?= 2.7
CHECK_FANOUT_LIMIT ?= 24
CHECK_IDLE_LIMIT_PERCENT ?= 15

# RUN SETTINGS
CHECK_WORK ?= $(CHECKS_PROJECT)/build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_TOOL_TIMEOUT ?= 900
CHECK_PYTHON ?= PYTHONDONTWRITEBYTECODE=1 python3 -u

# CLOCK INSERTION DELAY
check-insertion-delay:
	@mkdir -p $(CHECK_WORK)
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF_OUT=$(CHECK_WORK)/insertion_delay.spef \
	  CHECK_LIMIT_NS=$(CHECK_INSERTION_LIMIT_NS) timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) \
	  $(CHECKS_DIR)/insertion_delay.tcl

# REGISTER FANOUT
check-fanout:
	cd $(CHECKS_PROJECT) && PYTHONDONTWRITEBYTECODE=1 timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) -python \
	  $(CHECKS_DIR)/fanout.py $(CHECK_PLACED_ODB) --limit $(CHECK_FANOUT_LIMIT)

# FOOTPRINT, UTILIZATION AND PIN EDGES
# The flow's floorplan script, run on the final database against the footprint DEF. Its logs go to the check
# folder, not the flow's.
CHECK_FLOORPLAN_RUN = timeout $(CHECK_TIMEOUT) $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.py \
  FLOW_CHECKED=$(CHECK_FINAL_ODB) RESULTS_DIR=$(CHECK_SYNTH_RESULTS) FLOW_OFF_CHAIN_REGISTERS="$(CHECK_OFF_CHAIN_REGISTERS)"
check-floorplan:
	@mkdir -p $(CHECK_WORK)/floorplan
	@test -f $(CHECK_FINAL_ODB) || { echo "FAIL floorplan: no file $(CHECK_FINAL_ODB)"; exit 1; }
	$(CHECK_FLOORPLAN_RUN) FLOW_FOOTPRINT=$(CHECK_FOOTPRINT_DEF) RUN_LOG_NAME_STEM=check_floorplan_final \
	  LOG_DIR=$(CHECK_WORK)/floorplan REPORTS_DIR=$(CHECK_WORK)/floorplan OBJECTS_DIR=$(CHECK_WORK)/floorplan

# The same check against a copy of the footprint with the die one micron wider, against one with an output
# pin turned into an input, and with a copy of the pending list without the starting utilization's row. It
# passes only when the check fails on that and on nothing else, each time.
CHECK_FLOORPLAN_BAD = $(CHECK_WORK)/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(CHECK_FLOORPLAN_BAD)
	@test -f $(CHECK_FINAL_ODB) || { echo "FAIL floorplan_bad: no file $(CHECK_FINAL_ODB)"; exit 1; }
	awk '/^DIEAREA / && !done {$$7 = $$7 + 1000; done = 1} {print} END {exit !done}' \
	  $(CHECK_FOOTPRINT_DEF) > $(CHECK_FLOORPLAN_BAD)/footprint_wide.def
	@grep -q '^UNITS DISTANCE MICRONS 1000 ;' $(CHECK_FLOORPLAN_BAD)/footprint_wide.def
	@if $(CHECK_FLOORPLAN_RUN) FLOW_FOOTPRINT=$(CHECK_FLOORPLAN_BAD)/footprint_wide.def RUN_LOG_NAME_STEM=check_floorplan_bad \
	  LOG_DIR=$(CHECK_FLOORPLAN_BAD) REPORTS_DIR=$(CHECK_FLOORPLAN_BAD) OBJECTS_DIR=$(CHECK_FLOORPLAN_BAD) > /dev/null 2>&1; then \
	  echo "FAIL floorplan_bad: the check passed a die one micron wider"; exit 1; fi
	@grep '^FAIL ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_bad.log
	@test "$$(grep -c '^FAIL ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_bad.log)" = 1 \
	  && grep -q '^FAIL die ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_bad.log \
	  || { echo "FAIL floorplan_bad: wanted exactly one failure, on the die"; exit 1; }
	@echo "PASS floorplan_bad: the floorplan check failed on the die one micron wider, and on nothing else"
	awk '/^- s_corr_tready / && !done {sub(/DIRECTION OUTPUT/, "DIRECTION INPUT"); done = 1} {print} END {exit !done}' \
	  $(CHECK_FOOTPRINT_DEF) > $(CHECK_FLOORPLAN_BAD)/footprint_direction.def
	@grep -q '^- s_corr_tready .*DIRECTION INPUT' $(CHECK_FLOORPLAN_BAD)/footprint_direction.def
	@if $(CHECK_FLOORPLAN_RUN) FLOW_FOOTPRINT=$(CHECK_FLOORPLAN_BAD)/footprint_direction.def RUN_LOG_NAME_STEM=check_floorplan_direction \
	  LOG_DIR=$(CHECK_FLOORPLAN_BAD) REPORTS_DIR=$(CHECK_FLOORPLAN_BAD) OBJECTS_DIR=$(CHECK_FLOORPLAN_BAD) > /dev/null 2>&1; then \
	  echo "FAIL floorplan_bad: the check passed s_corr_tready turned into an input"; exit 1; fi
	@grep '^FAIL ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_direction.log
	@test "$$(grep -c '^FAIL ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_direction.log)" = 1 \
	  && grep -q '^FAIL 1 signal pins differ from the footprint, first: s_corr_tready output .*, the footprint.s input ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_direction.log \
	  || { echo "FAIL floorplan_bad: wanted exactly one failure, on the direction of s_corr_tready"; exit 1; }
	@echo "PASS floorplan_bad: the floorplan check failed on s_corr_tready turned into an input, and on nothing else"
	grep -v '^check-floorplan:starting_utilization ' $(CHECKS_PROJECT)/signoff/pending > $(CHECK_FLOORPLAN_BAD)/pending_unlisted || true
	@if $(CHECK_FLOORPLAN_RUN) FLOW_FOOTPRINT=$(CHECK_FOOTPRINT_DEF) FLOW_PENDING=$(CHECK_FLOORPLAN_BAD)/pending_unlisted \
	  RUN_LOG_NAME_STEM=check_floorplan_unlisted \
	  LOG_DIR=$(CHECK_FLOORPLAN_BAD) REPORTS_DIR=$(CHECK_FLOORPLAN_BAD) OBJECTS_DIR=$(CHECK_FLOORPLAN_BAD) > /dev/null 2>&1; then \
	  echo "FAIL floorplan_bad: the check passed the starting utilization with its pending row taken out"; exit 1; fi
	@grep '^FAIL ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_unlisted.log
	@test "$$(grep -c '^FAIL ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_unlisted.log)" = 1 \
	  && grep -q '^FAIL starting utilization ' $(CHECK_FLOORPLAN_BAD)/check_floorplan_unlisted.log \
	  || { echo "FAIL floorplan_bad: wanted exactly one failure, on the starting utilization"; exit 1; }
	@echo "PASS floorplan_bad: the floorplan check failed on the starting utilization with its pending row taken out"

# SUPPLY PINS
# Every VDD and VSS pin shape of the final layout against the footprint DEF. The sign-off frozen check holds
# the signal pins and leaves these out.
check-supply-pins:
	cd $(CHECKS_PROJECT) && PYTHONDONTWRITEBYTECODE=1 timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) \
	  -python $(CHECKS_DIR)/supply_pins.py $(CHECK_FINAL_ODB) $(CHECK_FOOTPRINT_DEF)

# The same check on copies of the footprint made here: one VDD strap moved, a VSS shape the check cannot read,
# no supply pin, and no file. It passes only when the check passes the footprint and fails every copy.
check-supply-pins-bad:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/supply_pins_bad.py $(CHECK_FINAL_ODB) $(CHECK_FOOTPRINT_DEF) \
	  --copy $(CHECK_WORK)/supply_pins_bad --threads $(CHECK_THREADS) --timeout $(CHECK_TOOL_TIMEOUT)

# IDLE POWER
check-idle-power:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/idle_power.py $(CHECK_FINAL_ODB) $(CHECK_FINAL_NETLIST) \
	  --parasitics $(CHECK_PARASITICS) --sdc $(CHECK_SDC) --limit-percent $(CHECK_IDLE_LIMIT_PERCENT) \
	  --work $(CHECK_WORK)/idle_power --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

# SCAN SHIFT
# The traced chains are compared with every chain order file given. Registers named in
# CHECK_OFF_CHAIN_REGISTERS must be clocked flops on no chain.
CHECK_REFERENCE_CHAIN_ORDER ?=
CHECK_OFF_CHAIN_REGISTERS ?=
check-scan-shift:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/scan_shift.py $(CHECK_FINAL_NETLIST) \
	  $(foreach order,$(CHECK_CHAIN_ORDER) $(CHECK_REFERENCE_CHAIN_ORDER),--chain-order $(order)) \
	  $(foreach register,$(CHECK_OFF_CHAIN_REGISTERS),--off-chain $(register)) \
	  --work $(CHECK_WORK)/scan_shift --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

# FOUR-STATE OUTPUTS
# Registers named in CHECK_KNOWN_REGISTERS are sampled with the outputs and must be known as well.
CHECK_KNOWN_REGISTERS ?= u_ingest.cfg_error_q u_ingest.load_cfg_error u_ingest.slot_cfg_error u_sequencer.search_cfg_error
check-four-state:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/four_state.py --design $(CHECK_DESIGN) \
	  $(foreach netlist,$(CHECK_FOUR_STATE_NETLISTS),--netlist $(netlist)) \
	  $(foreach register,$(CHECK_KNOWN_REGISTERS),--register $(register)) \
	  --work $(CHECK_WORK)/four_state --timeout $(CHECK_TIMEOUT)

# HAND-OFF VIEWS
CHECK_VIEWS_OPTIONS = --odb $(CHECK_FINAL_ODB) --signoff-report $(CHECK_SIGNOFF_REPORT) --threads $(CHECK_THREADS) \
  --timeout $(CHECK_TOOL_TIMEOUT)
check-views:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/views.py $(CHECK_VIEWS) \
	  $(CHECK_VIEWS_OPTIONS) --work $(CHECK_WORK)/views

# The same check on a copy of the views with a fault made in each of several files. It passes only when the
# view check fails on every fault.
check-views-bad:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/views_bad.py $(CHECK_VIEWS) \
	  --copy $(CHECK_WORK)/views_bad/package --timeout $(CHECK_TIMEOUT) -- $(CHECK_VIEWS_OPTIONS) --work $(CHECK_WORK)/views_bad

# FEED IR DROP
# Static drop with the chip's TopMetal2 straps as the only sources, through the TopVia2 cut at each crossing.
# The pitch is the kit's stock grid unless CHECK_FEED_PITCH_UM is given. The power of each instance is the
# workload's, from the sign-off power check of the same run.
CHECK_SIGNOFF_POWER ?= $(CHECKS_PROJECT)/build/signoff/ouse_acq_g8/power/instances.tsv
CHECK_FEED_PITCH_UM ?= 75.6
CHECK_FEED_OFFSET_UM ?= 13.6
CHECK_IR_LIMIT_PERCENT ?= 3

check-feed-ir:
	@mkdir -p $(CHECK_WORK)/feed_ir
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_POWER=$(CHECK_SIGNOFF_POWER) \
	  CHECK_PITCH_UM=$(CHECK_FEED_PITCH_UM) CHECK_OFFSET_UM=$(CHECK_FEED_OFFSET_UM) \
	  CHECK_LIMIT_PERCENT=$(CHECK_IR_LIMIT_PERCENT) CHECK_WORK=$(CHECK_WORK)/feed_ir \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/feed_ir.tcl


# SUPPLY GRID ELECTROMIGRATION
# DC current of every supply segment and via against the technology LEF's average DC limits, with the feed
# IR check's sources and workload. CHECK_CURRENT_SCALE scales the workload's power, and a tighter
# CHECK_EM_LIMIT_PERCENT allows a smaller share of each limit.
CHECK_CURRENT_SCALE ?= 1
CHECK_EM_LIMIT_PERCENT ?= 100

check-grid-em:
	@mkdir -p $(CHECK_WORK)/grid_em
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_POWER=$(CHECK_SIGNOFF_POWER) \
	  CHECK_PITCH_UM=$(CHECK_FEED_PITCH_UM) CHECK_OFFSET_UM=$(CHECK_FEED_OFFSET_UM) \
	  CHECK_CURRENT_SCALE=$(CHECK_CURRENT_SCALE) CHECK_EM_LIMIT_PERCENT=$(CHECK_EM_LIMIT_PERCENT) \
	  CHECK_WORK=$(CHECK_WORK)/grid_em \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/grid_em.tcl

# SPARE CELLS
# Spare area against the design's cells, and the reach from every flop of the design to the nearest spare flop
# and spare gate, on the final layout.
CHECK_SPARE_REACH_LIMIT_UM ?= 150
CHECK_SPARE_AREA_LIMIT_PERCENT ?= 2
check-spares:
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_REACH_LIMIT_UM=$(CHECK_SPARE_REACH_LIMIT_UM) \
	  CHECK_AREA_LIMIT_PERCENT=$(CHECK_SPARE_AREA_LIMIT_PERCENT) \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/spares.tcl

# DECAP
# Every row gap as wide as the smallest decap holds decap, on the final layout.
check-decap:
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/decap.tcl

# SRAM CLOCK SOURCES AND LEADS
# Each SRAM's clock traced back to its clock gate or port, and its lead over every flop capturing its read
# data at the slow corner. A routed layout is timed with its extracted slow SPEF; a database from the tree
# stage is timed on placement estimates with CHECK_SRAM_PARASITICS=estimate.
CHECK_SRAM_PARASITICS ?= $(CHECK_RESULTS)/views/ouse_acq_slow.spef
CHECK_SRAM_LEAD_MIN_NS ?= 0.4
CHECK_SRAM_LEAD_MAX_NS ?= 0.6
check-sram-clocks:
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_PARASITICS=$(CHECK_SRAM_PARASITICS) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_LEAD_MIN_NS=$(CHECK_SRAM_LEAD_MIN_NS) CHECK_LEAD_MAX_NS=$(CHECK_SRAM_LEAD_MAX_NS) \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) $(CHECKS_DIR)/sram_clocks.tcl

# The same check on a copy of the database with the first correlation SRAM hung on the transform's gated
# clock. It passes only when the check fails on that SRAM's clock source.
check-sram-clocks-bad:
	@mkdir -p $(CHECK_WORK)/sram_clocks_bad
	cd $(CHECKS_PROJECT) && CHECK_ODB=$(CHECK_FINAL_ODB) CHECK_BAD_ODB=$(CHECK_WORK)/sram_clocks_bad/bad.odb \
	  CHECK_PARASITICS=$(CHECK_SRAM_PARASITICS) CHECK_SDC=$(CHECK_SDC) CHECK_THREADS=$(CHECK_THREADS) \
	  CHECK_TIMEOUT=$(CHECK_TIMEOUT) timeout $(CHECK_TIMEOUT) openroad -no_splash -exit -threads $(CHECK_THREADS) \
	  $(CHECKS_DIR)/sram_clocks_bad.tcl

# RESERVES
# Worst setup at slow and hold at fast of the hand-off package at each period, with the capacitance raised
# and under the kit's newer standard-cell Liberty. It is a measurement and fails only where a figure was not read.
CHECK_RESERVE_PERIODS ?= 6.109 6.982
check-reserves:
	cd $(CHECKS_PROJECT) && $(CHECK_PYTHON) $(CHECKS_DIR)/reserves.py $(CHECK_VIEWS) --periods $(CHECK_RESERVE_PERIODS) \
	  --threads $(CHECK_THREADS) --timeout $(CHECK_TOOL_TIMEOUT) --work $(CHECK_WORK)/reserves

# The same measurement on a copy of the package without its slow SPEF. It passes only when the measurement
# fails on that file.
check-reserves-bad:
	rm -rf $(CHECK_WORK)/reserves_bad && mkdir -p $(CHECK_WORK)/reserves_bad/package
	cd $(CHECK_VIEWS) && for file in *; do \
	  [ $$file = ouse_acq_slow.spef ] || ln -s $(abspath $(CHECK_VIEWS))/$$file $(CHECK_WORK)/reserves_bad/package/ || exit 1; \
	done
	cd $(CHECKS_PROJECT) && { $(CHECK_PYTHON) $(CHECKS_DIR)/reserves.py $(CHECK_WORK)/reserves_bad/package \
	  --work $(CHECK_WORK)/reserves_bad/work; echo "exit $$?"; } > $(CHECK_WORK)/reserves_bad/output.txt 2>&1; \
	cat $(CHECK_WORK)/reserves_bad/output.txt; \
	! grep -qx 'exit 0' $(CHECK_WORK)/reserves_bad/output.txt \
	  && grep -q '^FAIL reserves: no file .*/ouse_acq_slow.spef$$' $(CHECK_WORK)/reserves_bad/output.txt
