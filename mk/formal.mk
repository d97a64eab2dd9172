# ============================================================================
# formal.mk   Equivalence proofs of the surviving mutants
# ============================================================================

.PHONY: formal formal-reach formal-bad

FORMAL_BUILD := build/formal
FORMAL_UNITS := tile_store_port codeword_reader result_port rs_decoder
FORMAL_TASK  ?= proof

# ----------------------------------------------------------------------------
# Units, their sources and the register that each mutant changes
# ----------------------------------------------------------------------------

# Deferred, because the unit makefiles that set READER_RTL and RS_RTL can
# be read after this one
FORMAL_SOURCES_tile_store_port = rtl/tile_store_port.v rtl/clock_gate.v tests/models/kit_cells.v
FORMAL_SOURCES_codeword_reader = $(READER_RTL)
FORMAL_SOURCES_result_port     = rtl/result_port.v rtl/clock_gate.v rtl/synchronizer.v tests/models/kit_cells.v
FORMAL_SOURCES_rs_decoder      = $(RS_RTL)

FORMAL_MUTATED_tile_store_port := output_parity_x
FORMAL_MUTATED_codeword_reader := u_qr_walk.row_count
FORMAL_MUTATED_result_port     := entry[5]
FORMAL_MUTATED_rs_decoder      :=

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

formal: $(addprefix formal-,$(FORMAL_UNITS))

# A proof passes only as a complete k-induction, a reach task only with every
# cover reached. A bounded pass, an undecided induction, a time-out or an
# error all fail the target.
FORMAL_VERDICT_proof := successful proof by k-induction
FORMAL_VERDICT_reach := DONE (PASS, rc=0)

formal-%:
	@mkdir -p $(FORMAL_BUILD)
	yosys -q -l $(FORMAL_BUILD)/$*_elaborated.log \
	    -p 'read_slang --top $* --compat vcs $(FORMAL_SOURCES_$*); proc; write_json $(FORMAL_BUILD)/$*.json'
	$(PYTHON) formal/comparisons.py --json $(FORMAL_BUILD)/$*.json --top $* \
	    --design 'unit[0].u_unit' --mutant 'unit[1].u_unit' \
	    $(foreach register,$(FORMAL_MUTATED_$*),--mutated '$(register)') \
	    --output $(FORMAL_BUILD)/$*_comparisons.svh
	cd formal && sby -f -d ../$(FORMAL_BUILD)/$*_$(FORMAL_TASK) $*.sby $(FORMAL_TASK) \
	    > ../$(FORMAL_BUILD)/$*_$(FORMAL_TASK).log || { tail -n 4 ../$(FORMAL_BUILD)/$*_$(FORMAL_TASK).log; exit 1; }
	grep -qF '$(FORMAL_VERDICT_$(FORMAL_TASK))' $(FORMAL_BUILD)/$*_$(FORMAL_TASK).log
	@echo "PASS $* $(FORMAL_TASK): $$(grep -o 'Elapsed clock time.*' $(FORMAL_BUILD)/$*_$(FORMAL_TASK).log)"

# Each cover shows the mutant's register differing and the unit delivering
# data afterwards, so that the proof does not rest on assumptions that rule
# out a reset or its release.
formal-reach:
	$(MAKE) --no-print-directory formal-tile_store_port formal-result_port FORMAL_TASK=reach

# Each unit's bad task puts an observable mutation into the same miter, and
# the target succeeds only when every one of them fails with a trace.
formal-bad:
	@status=0; \
	for unit in $(FORMAL_UNITS); do \
	    $(MAKE) --no-print-directory formal-$$unit FORMAL_TASK=bad > /dev/null 2>&1; \
	    result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(FORMAL_BUILD)/$${unit}_bad.log); \
	    if [ "$$result" = FAIL ]; then \
	        echo "FAILS as it must $$unit: $$(grep -o 'failed assertion.*' $(FORMAL_BUILD)/$${unit}_bad.log | head -n 1)"; \
	    else \
	        echo "NOT FAILED $$unit: sby gave '$$result'"; status=1; \
	    fi; \
	done; \
	exit $$status
