# ============================================================================
# clock_checks.mk   Clock tree, hold buffer and utilization checks
# ============================================================================

.PHONY: check-clocks check-hold-area check-utilization \
        check-clocks-bad check-hold-area-bad check-utilization-bad

STAGE ?= 6_final
ODB   ?= $(FLOW_RESULTS)/$(STAGE).odb
SPEF  ?=

CHECKS_BUILD  = build/clock_checks
CHECKS_LOGS   = $(CHECKS_BUILD)/logs
CHECKS_BAD    = $(CHECKS_BUILD)/bad

CHECK_ENV = $(FLOW_ENV) FLOW_THREADS=2 CHECK_ODB=$(abspath $(ODB)) \
            CHECK_SPEF_SLOW=$(if $(SPEF),$(abspath $(SPEF)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both modes run before the verdict, so one failure does not hide the other.
check-clocks:
	@mkdir -p $(CHECKS_LOGS)
	@status=0; \
	for mode in func shift; do \
	    $(CHECK_ENV) CHECK_MODE=$$mode $(OPENROAD) -no_init -exit scripts/check_clocks.tcl \
	        > $(CHECKS_LOGS)/check_clocks_$$mode.log 2>&1 || status=1; \
	    sed -n '/^Clock check/,$$p;/^FAIL  input/p' $(CHECKS_LOGS)/check_clocks_$$mode.log; \
	done; \
	exit $$status

check-hold-area:
	@mkdir -p $(CHECKS_LOGS)
	@$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_hold_area.tcl \
	    > $(CHECKS_LOGS)/check_hold_area.log 2>&1; status=$$?; \
	sed -n '/^Hold buffer area/,$$p;/^FAIL  input/p' $(CHECKS_LOGS)/check_hold_area.log; \
	exit $$status

check-utilization:
	@mkdir -p $(CHECKS_LOGS)
	@$(CHECK_ENV) $(OPENROAD) -no_init -exit scripts/check_utilization.tcl \
	    > $(CHECKS_LOGS)/check_utilization.log 2>&1; status=$$?; \
	sed -n '/^Core utilization/,$$p;/^FAIL  input/p' $(CHECKS_LOGS)/check_utilization.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Each bad case doctors a copy of the database with a script in tests/cases.
# Its failure is the expected result, so the target succeeds only when the
# check exits non-zero and reports the planted fault. The doctored copies
# have no SPEF, so their parasitics are estimated.
define bad_case
	@mkdir -p $(CHECKS_LOGS) $(CHECKS_BAD)
	$(FLOW_ENV) FLOW_THREADS=2 CHECK_ODB=$(abspath $(ODB)) CHECK_BAD_ODB=$(CURDIR)/$(CHECKS_BAD)/$(1).odb \
	    $(OPENROAD) -no_init -exit tests/cases/$(1).tcl > $(CHECKS_LOGS)/$(1)_prepare.log 2>&1 \
	    || { tail -20 $(CHECKS_LOGS)/$(1)_prepare.log; exit 1; }
	@if $(FLOW_ENV) FLOW_THREADS=2 $(3) CHECK_ODB=$(CURDIR)/$(CHECKS_BAD)/$(1).odb CHECK_SPEF_SLOW= \
	    $(OPENROAD) -no_init -exit scripts/$(2).tcl > $(CHECKS_LOGS)/$(1).log 2>&1; then \
	    echo "$@: the check passed a bad database"; exit 1; \
	fi
	@grep -E '$(4)' $(CHECKS_LOGS)/$(1).log
	@echo "$@: the check fails on tests/cases/$(1).tcl as it must"
endef

check-clocks-bad:
	$(call bad_case,clock_bad_skew,check_clocks,CHECK_MODE=func,^pix_clk .* FAIL$$)

check-hold-area-bad:
	$(call bad_case,hold_area_bad,check_hold_area,,^Hold buffer share .* FAIL$$)

check-utilization-bad:
	$(call bad_case,utilization_bad_core,check_utilization,,^FAIL  input  cells.* cover)
