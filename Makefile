# Ouse-ACQ build and sign-off
#
# make ci         what CI runs on every landing
# make signoff    everything from a clean checkout to GDS, then the sign-off and the own checks
# make handoff    the signed-off layout's views for the integrator in build/handoff, checked (after make signoff)

SHELL := /bin/bash
.DEFAULT_GOAL := ci
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/ouse_acq_g8.toml

include flow/flow.mk
include checks/checks.mk
include flow/handoff.mk

.PHONY: ci model-test cases-check function bench-lanes bench-lanes-bad signoff

# MODEL AND CASES
model-test:
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
# The bench, with coverage and mutants. A separate output folder keeps it apart from the full runs.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# BENCH AT OTHER LANE COUNTS
# Sign-off builds the bench on the design at its default LANES = 2, where each running maximum of the search
# takes one lane. The specification lets LANES be 1 to 4, and 2, 3 and 4 meet the throughput and the latency;
# at 3 and 4 the lower running maximum takes two lanes a cycle (search_best's paired input), which 2 never
# builds. These targets run the bench's 12 runs at 3 and 4 lanes (tb/run.sh), and show them failing on
# a fault of that paired input.
BENCH_LANES = 3 4
BENCH_LANES_FAULT = tests/cases/lane_faults/candidate_last_lost.patch
bench-lanes:
	@status=0; for lanes in $(BENCH_LANES); do \
	  echo "bench at LANES = $$lanes"; \
	  LANES=$$lanes BUILD_DIR=$(CURDIR)/build/tb_lanes$$lanes bash tb/run.sh || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "PASS bench_lanes: all 12 runs at LANES = $(BENCH_LANES)"; \
	else echo "FAIL bench_lanes: some run failed"; fi; exit $$status

bench-lanes-bad:
	@rm -rf build/tb_lanes_bad && mkdir -p build/tb_lanes_bad/rtl && cp rtl/*.sv build/tb_lanes_bad/rtl/
	@patch -s -d build/tb_lanes_bad -p1 < $(BENCH_LANES_FAULT) || { echo "FAIL bench_lanes_bad: $(BENCH_LANES_FAULT) does not apply"; exit 1; }
	@cmp -s rtl/search_best.sv build/tb_lanes_bad/rtl/search_best.sv \
	  && { echo "FAIL bench_lanes_bad: the patch changed nothing"; exit 1; } || true
	@status=0; for lanes in $(BENCH_LANES); do \
	  echo "bench at LANES = $$lanes on $(BENCH_LANES_FAULT)"; \
	  if LANES=$$lanes BUILD_DIR=$(CURDIR)/build/tb_lanes_bad/lanes$$lanes \
	    RTL_FILES="$$(echo build/tb_lanes_bad/rtl/*.sv)" bash tb/run.sh; then \
	    echo "FAIL bench_lanes_bad: every run passed at LANES = $$lanes on the fault"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS bench_lanes_bad: runs failed at LANES = $(BENCH_LANES) on the fault"; fi; \
	exit $$status

# CI
ci: model-test cases-check function bench-lanes bench-lanes-bad flow-ci

# SIGNOFF
# From a clean checkout to GDS, the ECO rounds and the hand-off package, then the sign-off of the last
# round's layout and the own checks, the view checks among them. Both run even if one fails, and the
# target fails if either did.
signoff: handoff-package
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 -D results=$(FLOW_FINAL) -D synthesis=$(FLOW_RESULTS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
