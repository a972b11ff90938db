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

.PHONY: ci model-test cases-check function signoff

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

# CI
ci: model-test cases-check function flow-ci

# SIGNOFF
# From a clean checkout to GDS, the ECO rounds and the hand-off package, then the sign-off of the last
# round's layout and the own checks, the view checks among them. Both run even if one fails, and the
# target fails if either did.
signoff: handoff-package
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 -D results=$(FLOW_FINAL) -D synthesis=$(FLOW_RESULTS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
