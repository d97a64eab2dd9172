# ============================================================================
# flow.mk   Physical flow stages with content stamps
# ============================================================================

FLOW_BUILD    := build/flow
FLOW_RESULTS  := $(FLOW_BUILD)/results/cardston
FLOW_REPORTS  := $(FLOW_BUILD)/reports/cardston
FLOW_LOGS     := $(FLOW_BUILD)/logs/cardston
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_SCRIPTS  := flow/scripts
FLOW_THREADS  ?= 6
FLOW_PERIOD_PS = 8695
FLOW_MODES    := func mbist shift capture
FLOW_RTL      ?= $(sort $(wildcard rtl/*.v))
OPENROAD      ?= openroad
YOSYS         ?= yosys

export FLOW_ROOT    = $(CURDIR)
export FLOW_THREADS
export FLOW_PERIOD_PS
export FLOW_RTL

FLOW_ENV = FLOW_RESULTS=$(CURDIR)/$(FLOW_RESULTS) FLOW_REPORTS=$(CURDIR)/$(FLOW_REPORTS)

.PHONY: flow flow-synth flow-floorplan flow-pdn flow-place flow-cts flow-grt flow-route flow-final flow-timing flow-power flow-picture \
        check-floorplan check-floorplan-bad flow-clean FORCE

flow: flow-place flow-timing check-floorplan

flow-synth:     $(FLOW_RESULTS)/1_synth.v
flow-floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
flow-pdn:       $(FLOW_RESULTS)/2_2_pdn.odb
flow-place:     $(FLOW_RESULTS)/3_place.odb
flow-cts:       $(FLOW_RESULTS)/4_cts.odb
flow-grt:       $(FLOW_RESULTS)/5_1_grt.odb
flow-route:     $(FLOW_RESULTS)/5_2_route.odb
flow-final:     $(FLOW_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

define run_openroad
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	set -o pipefail; $(FLOW_ENV) $(2) $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(3).log
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_STAMPS)/synth: $(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl FORCE
	$(call stamp,$(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl,$(FLOW_RTL) $(FLOW_PERIOD_PS))

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	set -o pipefail; $(FLOW_ENV) $(YOSYS) -c $(FLOW_SCRIPTS)/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_synth.log

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(FLOW_RESULTS)/1_synth.v $(FLOW_SCRIPTS)/setup.tcl \
                    $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pads.tcl \
                    $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/clock_root.tcl \
                    $(FLOW_SCRIPTS)/scan_swap.tcl

$(FLOW_STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call run_openroad,floorplan,,2_1_floorplan)

PDN_INPUTS := $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/pdn.tcl

$(FLOW_STAMPS)/pdn: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))

$(FLOW_RESULTS)/2_2_pdn.odb: $(FLOW_STAMPS)/pdn
	$(call run_openroad,pdn,,2_2_pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_INPUTS := $(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_SCRIPTS)/setup.tcl \
                $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
                flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place
	$(call run_openroad,place,,3_place)

# ----------------------------------------------------------------------------
# Clock tree, global route, detailed route, final database
# ----------------------------------------------------------------------------

CTS_INPUTS := $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/cts.tcl \
              flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_STAMPS)/cts
	$(call run_openroad,cts,,4_1_cts)

# Hold repair in functional, shift and capture mode, a session each, since
# a session holds one mode's constraints.
HOLD_STEPS := func:4_1_cts:4_2_hold_func shift:4_2_hold_func:4_3_hold_shift capture:4_3_hold_shift:4_cts

define hold_step
$(FLOW_STAMPS)/$(3): $(FLOW_RESULTS)/$(2).odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/hold.tcl flow/constraints/cardston_$(1).sdc FORCE
	$$(call stamp,$(FLOW_RESULTS)/$(2).odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/hold.tcl flow/constraints/cardston_$(1).sdc)

$(FLOW_RESULTS)/$(3).odb: $(FLOW_STAMPS)/$(3)
	$$(call run_openroad,hold,FLOW_MODE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3),$(3))
endef

$(foreach step,$(HOLD_STEPS),$(eval $(call hold_step,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))),$(word 3,$(subst :, ,$(step))))))

GRT_INPUTS := $(FLOW_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/grt.tcl \
              flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/grt: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt
	$(call run_openroad,grt,,5_1_grt)

ROUTE_INPUTS := $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/route.tcl

$(FLOW_STAMPS)/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/route
	$(call run_openroad,route,,5_2_route)

FINAL_INPUTS := $(FLOW_RESULTS)/5_2_route.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/final.tcl

$(FLOW_STAMPS)/final: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final
	$(call run_openroad,final,,6_final)

# ----------------------------------------------------------------------------
# Timing and constraint checks in every mode
# ----------------------------------------------------------------------------

# Every object that a constraint names must exist, so a lookup warning from
# the timer fails the mode.
flow-timing: $(FLOW_RESULTS)/3_place.odb
	@for mode in $(FLOW_MODES); do \
	    echo "timing: $$mode"; \
	    set -o pipefail; \
	    $(FLOW_ENV) FLOW_MODE=$$mode FLOW_STAGE=3_place FLOW_CORNER=slow FLOW_THREADS=2 \
	        $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/timing.tcl > $(FLOW_LOGS)/3_place_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/3_place_$$mode.log; exit 1; }; \
	    if grep -E "not found|no valid objects" $(FLOW_LOGS)/3_place_$$mode.log; then \
	        echo "timing: $$mode constraints name missing objects"; exit 1; \
	    fi; \
	    cat $(FLOW_REPORTS)/3_place_$${mode}_timing.txt; \
	done

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	set -o pipefail; $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# The bad case must fail. Its failure is the expected result, so this target
# succeeds only when the check exits non-zero and names the fault.
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	set -o pipefail; $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_bad_macro.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan_bad_prepare.log
	@if $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_BUILD)/bad/floorplan_bad_macro.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep "FAIL" $(FLOW_LOGS)/check_floorplan_bad.log

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_STAMPS)

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------

flow-power: $(FLOW_RESULTS)/3_place.odb
	$(call run_openroad,power,,3_place_power)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_STAGE      ?= 3_place
PICTURE_CONGESTION ?=

flow-picture: $(FLOW_RESULTS)/$(PICTURE_STAGE).odb
	@mkdir -p $(FLOW_REPORTS)
	$(FLOW_ENV) PICTURE_ODB=$(CURDIR)/$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(FLOW_REPORTS)/$(PICTURE_STAGE).boxes \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_LOGS)/$(PICTURE_STAGE)_picture.log 2>&1
	$(PYTHON) $(FLOW_SCRIPTS)/picture.py $(FLOW_REPORTS)/$(PICTURE_STAGE).boxes $(FLOW_REPORTS)/$(PICTURE_STAGE).png $(PICTURE_CONGESTION)
