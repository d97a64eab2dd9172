# ============================================================================
# Makefile   Cardston-BCR build, test and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/cardston.toml

SIGNOFF_THREADS ?= 4

.PHONY: all unit bench bench-ci mutants coverage early ci lock cases-current

all: bench

# ----------------------------------------------------------------------------
# Lock and function checks
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

# The testbench with mutants in one run
bench-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci

# Mutants alone, which CI starts once the shorter steps have freed their threads
mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

# Line and branch coverage over every bench run
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(SIGNOFF_THREADS) --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Unit benches, model and flow fragments
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
include flow/flow.mk

UNIT_BENCHES := input_unit texture_locator finder perspective_sampler rs_decoder codeword_reader \
                result_port config_ring mbist cardston_core

unit: $(addprefix unit-,$(UNIT_BENCHES))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

early: $(FLOW_RESULTS)/3_place.odb antenna-deck
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# The committed cases must be what the model gives today.
cases-current: bench-vectors
	git diff --exit-code --stat -- tests/cases

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole flow to GDS, both sign-off variants, the other power workloads
# and the own checks
signoff: flow-gds antenna-deck
	scripts/signoff.sh
