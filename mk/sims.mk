# ============================================================================
# sims.mk   Gate-level scan shift and reset simulations
# ============================================================================

.PHONY: scan-shift-sim scan-shift-sim-case scan-shift-sim-bad

SIM_NETLIST ?= build/flow/results/cardston/6_final.v
SIM_CHAINS  ?= build/flow/results/cardston/cardston.chains
SIM_TIMEOUT ?= 1200

SIMS_BUILD  := build/sims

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
	exit $$status
