# ============================================================================
# Makefile   Cardston-BCR build, test and sign-off
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/cardston.toml

.PHONY: all model unit bench mutants ci signoff lock

all: bench

# ----------------------------------------------------------------------------
# Lock and function checks
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Unit benches, model and flow fragments
# ----------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
-include flow/flow.mk
