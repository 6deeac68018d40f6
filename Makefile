# ----------------------------------------------------------------------------
# Makefile : build, check and sign-off targets of Tawny-TNR
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        := build
THREADS      ?= 8

export BUILD THREADS

# ============================================================================
# Tool bindings and stage rules
# ============================================================================

-include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
-include flow/handoff.mk
include tests/checks.mk

.PHONY: help ci bench-check early floorplan-check signoff

help:
	@echo "make ci            checks that CI runs (about 25 minutes)"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make signoff       every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff       hand-off views of both levels, after make signoff"

# ============================================================================
# Continuous integration
# ============================================================================

# The benches, the toggle crossing's testbench, the top's load over eight
# memory seeds, the final stage's violation check on bad reports, the clock
# balance check on a bad engine's figures, the engine flow through
# placement, the placed engine's equivalence with the RTL, the early
# sign-off of the placed engine and of the top's synthesized netlist, and
# the floorplan targets, in that order
ci: bench-check toggle-check throughput-check markers-bad-input engine-latency-bad-input engine-place \
    engine-equivalence early-engine early-top floorplan-check
.NOTPARALLEL: ci

# Coverage and mutants run from the first landing whose benches passed
bench-check:
	signoff run signoff/tnr_engine.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_engine
	signoff run signoff/tnr_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

# ============================================================================
# Sign-off of both levels from a clean checkout
# ============================================================================

# Each level is built to GDS with its views, then judged whole, the engine
# first since the top's levels check reads the engine's run. The rule checker
# on every routed database and the project's own checks follow. Every step
# runs even where an earlier one fails, and the target fails if any did.
# RECORD names the levels whose figures the run writes to runs/signoff.csv.
RECORD ?=

signoff: engine-gds engine-views top-gds
	status=0; \
	signoff run signoff/tnr_engine.toml -j $(THREADS) $(if $(filter engine,$(RECORD)),--record) \
	    --out $(BUILD)/signoff/tnr_engine || status=1; \
	signoff run signoff/tnr_top.toml -j $(THREADS) $(if $(filter top,$(RECORD)),--record) \
	    --out $(BUILD)/signoff/tnr_top || status=1; \
	$(MAKE) -k engine-rules top-rules own-checks || status=1; \
	exit $$status
