# ============================================================================
# sims.mk   Gate-level scan shift and reset simulations
# ============================================================================

.PHONY: scan-shift-sim scan-shift-sim-case scan-shift-sim-bad scan-shift-sim-placed \
        reset-x-sim reset-x-sim-case reset-x-sim-bad reset-x-sim-placed sims-placed-netlist

SIM_NETLIST ?= build/flow/results/cardston/6_final.v
SIM_CHAINS  ?= build/flow/results/cardston/cardston.chains
SIM_TIMEOUT ?= 1200

SIMS_BUILD     := build/sims
PLACED_ODB     ?= build/flow/results/cardston/3_place.odb
PLACED_NETLIST := $(SIMS_BUILD)/placed/3_place.v

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift-sim:
	@mkdir -p $(SIMS_BUILD)/scan_shift
	set -o pipefail; $(PYTHON) scripts/scan_shift_sim.py --netlist $(SIM_NETLIST) --chains $(SIM_CHAINS) \
	    --build $(SIMS_BUILD)/scan_shift --timeout $(SIM_TIMEOUT) | tee $(SIMS_BUILD)/scan_shift.log

scan-shift-sim-case:
	@mkdir -p $(SIMS_BUILD)/scan_case
	set -o pipefail; $(PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_small.v \
	    --chains tests/cases/scan_small.chains --build $(SIMS_BUILD)/scan_case | tee $(SIMS_BUILD)/scan_case.log

# Every bad chain file names its fault on a '# fault:' line. The target
# succeeds only when the check fails on each file and reports that fault.
# A copy of the small netlist whose group 2 gate stays closed with scan_en
# low must fail the capture.
scan-shift-sim-bad:
	@mkdir -p $(SIMS_BUILD)/scan_bad
	@status=0; \
	for chains in tests/cases/scan_small_bad_*.chains; do \
	    case=$$(basename $$chains .chains); \
	    fault=$$(sed -n 's/^# fault: //p' $$chains); \
	    if $(PYTHON) scripts/scan_shift_sim.py --netlist tests/cases/scan_small.v --chains $$chains \
	        --build $(SIMS_BUILD)/scan_bad/$$case > $(SIMS_BUILD)/scan_bad/$$case.log 2>&1; then \
	        echo "$@: the check passed $$chains"; status=1; \
	    elif [ -z "$$fault" ] || ! grep -qF -- "$$fault" $(SIMS_BUILD)/scan_bad/$$case.log; then \
	        echo "$@: $$chains failed without reporting: $$fault"; status=1; \
	    else \
	        echo "$@: $$case fails as it must:"; grep -F -- "$$fault" $(SIMS_BUILD)/scan_bad/$$case.log; \
	    fi; \
	done; \
	sed 's/\.GATE(group_enable\[2\])/.GATE(group_select[2])/' tests/cases/scan_small.v \
	    > $(SIMS_BUILD)/scan_bad/scan_small_no_capture.v; \
	if $(PYTHON) scripts/scan_shift_sim.py --netlist $(SIMS_BUILD)/scan_bad/scan_small_no_capture.v \
	    --chains tests/cases/scan_small.chains --build $(SIMS_BUILD)/scan_bad/no_capture \
	    > $(SIMS_BUILD)/scan_bad/no_capture.log 2>&1; then \
	    echo "$@: the check passed a group gate closed at capture"; status=1; \
	elif ! grep -q "group 2: no flop changed at the capture pulse" $(SIMS_BUILD)/scan_bad/no_capture.log; then \
	    echo "$@: the closed group gate failed without its fault"; status=1; \
	else \
	    echo "$@: group 2's gate closed at capture fails as it must"; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

reset-x-sim:
	@mkdir -p $(SIMS_BUILD)/reset_x
	set -o pipefail; $(PYTHON) scripts/reset_x_sim.py --netlist $(SIM_NETLIST) --skip-output res_data \
	    --build $(SIMS_BUILD)/reset_x --timeout $(SIM_TIMEOUT) | tee $(SIMS_BUILD)/reset_x.log

reset-x-sim-case:
	@mkdir -p $(SIMS_BUILD)/reset_case
	set -o pipefail; $(PYTHON) scripts/reset_x_sim.py --netlist tests/cases/reset_x_small.v --skip-output res_data \
	    --build $(SIMS_BUILD)/reset_case | tee $(SIMS_BUILD)/reset_case.log

# The bad case must fail on res_valid and on the flop whose reset is blocked.
reset-x-sim-bad:
	@mkdir -p $(SIMS_BUILD)/reset_bad
	@if $(PYTHON) scripts/reset_x_sim.py --netlist tests/cases/reset_x_small_bad.v --skip-output res_data \
	    --build $(SIMS_BUILD)/reset_bad > $(SIMS_BUILD)/reset_bad.log 2>&1; then \
	    echo "$@: the check passed tests/cases/reset_x_small_bad.v"; exit 1; \
	fi
	@grep -F "FAIL output res_valid is X" $(SIMS_BUILD)/reset_bad.log
	@grep -F 'FAIL flop u_core.u_result.last$$_DFF_PN0_ holds x' $(SIMS_BUILD)/reset_bad.log
	@echo "$@: the check fails on tests/cases/reset_x_small_bad.v as it must"

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

# Until the flow writes 6_final.v, both checks can run on a netlist written
# from the placed database, which already holds the scan chains.
sims-placed-netlist:
	@mkdir -p $(dir $(PLACED_NETLIST))
	NETLIST_ODB=$(PLACED_ODB) NETLIST_VERILOG=$(PLACED_NETLIST) \
	    $(OPENROAD) -no_init -threads 2 -exit scripts/write_netlist.tcl > $(SIMS_BUILD)/placed/write_netlist.log 2>&1 \
	    || { tail -20 $(SIMS_BUILD)/placed/write_netlist.log; exit 1; }

scan-shift-sim-placed: sims-placed-netlist
	$(MAKE) --no-print-directory scan-shift-sim SIM_NETLIST=$(PLACED_NETLIST)

reset-x-sim-placed: sims-placed-netlist
	$(MAKE) --no-print-directory reset-x-sim SIM_NETLIST=$(PLACED_NETLIST)
