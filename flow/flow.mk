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

.PHONY: flow flow-synth flow-floorplan flow-pdn flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-timing flow-power flow-picture \
        check-floorplan check-floorplan-bad check-floorplan-routed check-floorplan-routed-bad check-eco-bad flow-clean FORCE

flow: flow-place flow-timing check-floorplan check-floorplan-bad

flow-synth:     $(FLOW_RESULTS)/1_synth.v
flow-floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
flow-pdn:       $(FLOW_RESULTS)/2_2_pdn.odb
flow-place:     $(FLOW_RESULTS)/3_place.odb
flow-cts:       $(FLOW_RESULTS)/4_cts.odb
flow-grt:       $(FLOW_RESULTS)/5_1_grt.odb
flow-route:     $(FLOW_RESULTS)/5_2_route.odb
flow-eco:       $(FLOW_RESULTS)/5_3_eco.odb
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
                $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/clock_bands.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
                $(FLOW_SCRIPTS)/macro_buffers.tcl \
                flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/place: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place
	$(call run_openroad,place,,3_place)

# ----------------------------------------------------------------------------
# Clock tree, global route, detailed route
# ----------------------------------------------------------------------------

CTS_INPUTS := $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_balance.tcl \
              $(FLOW_SCRIPTS)/fanout_trees.tcl \
              flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/cts: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_STAMPS)/cts
	$(call run_openroad,cts,,4_1_cts)

# Hold repair in each mode and at each corner, a session each, since a
# session holds one mode's constraints, and since with both corners loaded
# the group clocks' latency mixes them: the shift step read -0.787 ns with
# both loaded where the fast corner alone read -0.076 ns, and its delay
# cells then cost ring_en its shift setup.
HOLD_STEPS := func:fast:4_1_cts:4_2_hold_fast func:slow:4_2_hold_fast:4_2_hold_slow \
              mbist:fast:4_2_hold_slow:4_2_hold_mbist_fast mbist:slow:4_2_hold_mbist_fast:4_2_hold_mbist_slow \
              shift:fast:4_2_hold_mbist_slow:4_3_hold_shift_fast shift:slow:4_3_hold_shift_fast:4_3_hold_shift \
              capture:fast:4_3_hold_shift:4_3_hold_capture_fast capture:slow:4_3_hold_capture_fast:4_cts

define hold_step
$(FLOW_STAMPS)/$(4): $(FLOW_RESULTS)/$(3).odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/$(5).tcl $(6) flow/constraints/cardston_$(1).sdc FORCE
	$$(call stamp,$(FLOW_RESULTS)/$(3).odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/$(5).tcl $(6) flow/constraints/cardston_$(1).sdc,$(2))

$(FLOW_RESULTS)/$(4).odb: $(FLOW_STAMPS)/$(4)
	$$(call run_openroad,$(5),FLOW_MODE=$(1) FLOW_CORNERS="$(subst +, ,$(2))" FLOW_INPUT=$(3) FLOW_OUTPUT=$(4) FLOW_SPEF=$(7),$(4))
endef

hold_field = $(word $(1),$(subst :, ,$(2)))
hold_steps = $(foreach step,$(1),$(eval $(call hold_step,$(call hold_field,1,$(step)),$(call hold_field,2,$(step)),$(call hold_field,3,$(step)),$(call hold_field,4,$(step)),$(2),$(3),$(4))))
$(call hold_steps,$(HOLD_STEPS),hold)

GRT_INPUTS := $(FLOW_RESULTS)/4_cts.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/grt.tcl \
              $(FLOW_SCRIPTS)/block_diodes.tcl flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/grt: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS))

$(FLOW_RESULTS)/5_1_grt_repair.odb: $(FLOW_STAMPS)/grt
	$(call run_openroad,grt,,5_1_grt)

GRT_ROUTE_INPUTS := $(FLOW_RESULTS)/5_1_grt_repair.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/grt_route.tcl \
                    flow/constraints/cardston_func.sdc

$(FLOW_STAMPS)/grt_route: $(GRT_ROUTE_INPUTS) FORCE
	$(call stamp,$(GRT_ROUTE_INPUTS))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt_route
	$(call run_openroad,grt_route,,5_1_grt_route)

ROUTE_INPUTS := $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/route.tcl

$(FLOW_STAMPS)/route: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_STAMPS)/route
	$(call run_openroad,route,,5_2_route)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# A routed database of another commit needs that commit's constraints.
ECO_CONSTRAINTS ?= flow/constraints
export ECO_CONSTRAINTS

ECO_SDCS := $(foreach mode,$(FLOW_MODES),$(ECO_CONSTRAINTS)/cardston_$(mode).sdc)
ECO_DEPS := $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(ECO_SDCS)

# Extraction writes both corners' SPEF beside the database.
$(FLOW_RESULTS)/%_slow.spef $(FLOW_RESULTS)/%_fast.spef: $(FLOW_RESULTS)/%.odb $(FLOW_SCRIPTS)/setup.tcl \
                                                       $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/eco_extract.tcl
	$(call run_openroad,eco_extract,FLOW_INPUT=$*,$*_extract)

# Each step reads the database before it and, where named, its extracted
# wires. Arguments: input, output, script, SPEF and other inputs, and
# settings for the script.
define eco_step
$(FLOW_STAMPS)/$(2): $(FLOW_RESULTS)/$(1).odb $(ECO_DEPS) $(FLOW_SCRIPTS)/$(3).tcl $(4) FORCE
	$$(call stamp,$(FLOW_RESULTS)/$(1).odb $(ECO_DEPS) $(FLOW_SCRIPTS)/$(3).tcl $(4))

$(FLOW_RESULTS)/$(2).odb: $(FLOW_STAMPS)/$(2)
	$$(call run_openroad,$(3),FLOW_INPUT=$(1) FLOW_OUTPUT=$(2) $(5),$(2))
endef

eco_spefs = $(FLOW_RESULTS)/$(1)_slow.spef $(FLOW_RESULTS)/$(1)_fast.spef

$(eval $(call eco_step,5_2_route,5_3_1_eco_repair,eco_repair,$(call eco_spefs,5_2_route)))

# Hold repair in every mode on the extracted wires, one mode and one
# corner a session, as in the tree stage.
ECO_HOLD_STEPS := func:fast:5_3_1_eco_repair:5_3_2_eco_func_fast \
                  func:slow:5_3_2_eco_func_fast:5_3_3_eco_func_slow \
                  mbist:fast:5_3_3_eco_func_slow:5_3_4_eco_mbist_fast \
                  mbist:slow:5_3_4_eco_mbist_fast:5_3_5_eco_mbist_slow \
                  shift:fast:5_3_5_eco_mbist_slow:5_3_6_eco_shift_fast \
                  shift:slow:5_3_6_eco_shift_fast:5_3_6_eco_shift \
                  capture:fast:5_3_6_eco_shift:5_3_7_eco_capture_fast \
                  capture:slow:5_3_7_eco_capture_fast:5_3_7_eco_capture

$(call hold_steps,$(ECO_HOLD_STEPS),eco_hold,$(ECO_DEPS) $(call eco_spefs,5_2_route),5_2_route)

# Route of the changed nets, a second route for drivers that the extracted
# route still puts over a limit, then the antenna rounds. A route step
# with no net to route passes its database on.
$(eval $(call eco_step,5_3_7_eco_capture,5_3_8_eco_route,eco))
$(eval $(call eco_step,5_3_8_eco_route,5_3_9_eco_touchup,eco_touchup,$(call eco_spefs,5_3_8_eco_route)))

# A stronger driver speeds its path up, so hold is repaired again where
# the fast corner binds, on the wires of the first route.
ECO_TOUCHUP_HOLD_STEPS := func:fast:5_3_9_eco_touchup:5_3_10_eco_func_fast \
                          mbist:fast:5_3_10_eco_func_fast:5_3_11_eco_mbist_fast \
                          shift:fast:5_3_11_eco_mbist_fast:5_3_12_eco_shift_fast \
                          shift:slow:5_3_12_eco_shift_fast:5_3_12_eco_shift \
                          capture:fast:5_3_12_eco_shift:5_3_13_eco_capture_fast \
                          capture:slow:5_3_13_eco_capture_fast:5_3_13_eco_capture

$(call hold_steps,$(ECO_TOUCHUP_HOLD_STEPS),eco_hold,$(ECO_DEPS) $(call eco_spefs,5_3_8_eco_route),5_3_8_eco_route)

$(eval $(call eco_step,5_3_13_eco_capture,5_3_14_eco_reroute,eco))
$(eval $(call eco_step,5_3_14_eco_reroute,5_3_15_eco_antenna,eco_antenna))

# The antenna rounds reroute nets and add diodes, which left a memory's
# data output 10 fF over its 60 fF limit on the revised RTL's routed
# database. A last touch-up on the extracted wires buffers any driver that
# they put over a limit, and its nets are routed and checked for antennas
# again. With nothing over a limit, each step passes its database on.
$(eval $(call eco_step,5_3_15_eco_antenna,5_3_16_eco_touchup,eco_touchup,$(call eco_spefs,5_3_15_eco_antenna)))
$(eval $(call eco_step,5_3_16_eco_touchup,5_3_17_eco_reroute,eco))
$(eval $(call eco_step,5_3_17_eco_reroute,5_3_18_eco_antenna,eco_antenna))

# A memory pin still over its antenna ratio gets a buffer beside it, and
# the changed nets are routed and checked again.
$(eval $(call eco_step,5_3_18_eco_antenna,5_3_19_eco_antenna_buffer,eco_antenna_buffer))
$(eval $(call eco_step,5_3_19_eco_antenna_buffer,5_3_20_eco_reroute,eco))
$(eval $(call eco_step,5_3_20_eco_reroute,5_3_21_eco_antenna,eco_antenna))

# Setup is repaired once more on the extracted wires of the last route,
# with buffer removal and buffering besides sizing, and the changed nets
# are routed and checked for antennas again.
$(eval $(call eco_step,5_3_21_eco_antenna,5_3_22_eco_setup,eco_setup,$(FLOW_SCRIPTS)/clock_latency.tcl $(call eco_spefs,5_3_21_eco_antenna)))
$(eval $(call eco_step,5_3_22_eco_setup,5_3_23_eco_reroute,eco))
$(eval $(call eco_step,5_3_23_eco_reroute,5_3_24_eco_antenna,eco_antenna))

# The repair estimates the nets that it changes, and on the flow of
# f74276d the route of them read 0.14 ns below the estimate, with
# module_mask at -0.003 ns. A second round on the extracted wires of
# that route repairs what the estimate missed.
$(eval $(call eco_step,5_3_24_eco_antenna,5_3_24_1_eco_setup,eco_setup,$(FLOW_SCRIPTS)/clock_latency.tcl $(call eco_spefs,5_3_24_eco_antenna)))
$(eval $(call eco_step,5_3_24_1_eco_setup,5_3_24_2_eco_reroute,eco))
$(eval $(call eco_step,5_3_24_2_eco_reroute,5_3_24_3_eco_antenna,eco_antenna))

# Memory clock pins ahead of the registers' window get one more buffer
# level beside them, and hold is repaired again where that delays a
# memory's inputs' capture, on the wires of the last route.
$(eval $(call eco_step,5_3_24_3_eco_antenna,5_3_25_eco_clock_memories,eco_clock_memories,$(FLOW_SCRIPTS)/clock_latency.tcl $(call eco_spefs,5_3_24_3_eco_antenna)))

# The latest register clock pins lose a buffer level where the tree
# stage's fanout split gave them one more than their neighbours, and the
# earliest take buffer levels, so that clk meets the clock check's
# insertion and skew limits. It reads the last route's wires, as the
# memory step does.
$(eval $(call eco_step,5_3_25_eco_clock_memories,5_3_25_1_eco_clock_window,eco_clock_window,$(FLOW_SCRIPTS)/clock_latency.tcl $(call eco_spefs,5_3_24_3_eco_antenna),FLOW_SPEF=5_3_24_3_eco_antenna))

ECO_CLOCK_HOLD_STEPS := func:fast:5_3_25_1_eco_clock_window:5_3_26_eco_func_fast \
                        mbist:fast:5_3_26_eco_func_fast:5_3_27_eco_mbist_fast \
                        shift:fast:5_3_27_eco_mbist_fast:5_3_28_eco_shift_fast \
                        shift:slow:5_3_28_eco_shift_fast:5_3_28_eco_shift \
                        capture:fast:5_3_28_eco_shift:5_3_29_eco_capture_fast \
                        capture:slow:5_3_29_eco_capture_fast:5_3_29_eco_capture

$(call hold_steps,$(ECO_CLOCK_HOLD_STEPS),eco_hold,$(ECO_DEPS) $(call eco_spefs,5_3_24_3_eco_antenna),5_3_24_3_eco_antenna)

$(eval $(call eco_step,5_3_29_eco_capture,5_3_30_eco_reroute,eco))
$(eval $(call eco_step,5_3_30_eco_reroute,5_3_31_eco_antenna,eco_antenna))

# The clock window's levels and the hold repairs after them reroute nets
# beside the memories. In the flow of 202dd40 that left a memory's data
# output 20 fF over its 60 fF limit and a memory input's slew 0.04 ns
# over its 0.6 ns limit at the slow corner, so the ECO check failed. A
# last touch-up, as after the first antenna rounds, buffers any driver
# that the extracted wires put over a limit, and its nets are routed and
# checked for antennas again; with nothing over a limit each step passes
# its database on.
$(eval $(call eco_step,5_3_31_eco_antenna,5_3_32_eco_touchup,eco_touchup,$(call eco_spefs,5_3_31_eco_antenna)))
$(eval $(call eco_step,5_3_32_eco_touchup,5_3_33_eco_reroute,eco))
$(eval $(call eco_step,5_3_33_eco_reroute,5_3_34_eco_antenna,eco_antenna))

# The repairs since the global route buffered nets into and out of the
# memories, and the new gates get their diodes here; the nets that gain
# one are routed and checked for antennas again, and a touch-up, route and
# antenna round follow for any driver that the new wires put over a limit.
# The ECO check then finds a diode beside every such gate.
$(eval $(call eco_step,5_3_34_eco_antenna,5_3_35_eco_diodes,eco_diodes,$(FLOW_SCRIPTS)/block_diodes.tcl))
$(eval $(call eco_step,5_3_35_eco_diodes,5_3_36_eco_reroute,eco))
$(eval $(call eco_step,5_3_36_eco_reroute,5_3_37_eco_antenna,eco_antenna))
$(eval $(call eco_step,5_3_37_eco_antenna,5_3_38_eco_touchup,eco_touchup,$(call eco_spefs,5_3_37_eco_antenna)))
$(eval $(call eco_step,5_3_38_eco_touchup,5_3_39_eco_reroute,eco))
$(eval $(call eco_step,5_3_39_eco_reroute,5_3_40_eco_antenna,eco_antenna))

ECO_ROUTED := 5_3_40_eco_antenna
ECO_INPUTS := $(FLOW_RESULTS)/$(ECO_ROUTED).odb $(call eco_spefs,$(ECO_ROUTED)) $(ECO_DEPS) $(FLOW_SCRIPTS)/eco_check.tcl \
              $(FLOW_SCRIPTS)/block_diodes.tcl
ECO_CHECK   = $(FLOW_ENV) FLOW_INPUT=$(1) FLOW_SPEF=$(1) FLOW_DRC=$(2) FLOW_CORNER=$(3) \
              $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/eco_check.tcl

$(FLOW_STAMPS)/eco: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

# The routed result becomes 5_3_eco.odb only once both corners pass the
# check, so a failed check leaves nothing for the final stage.
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_STAMPS)/eco
	rm -f $@
	set -o pipefail; $(call ECO_CHECK,$(ECO_ROUTED),$(CURDIR)/$(FLOW_REPORTS)/5_3_eco_drc.rpt,slow) 2>&1 | tee $(FLOW_LOGS)/5_3_eco_check_slow.log
	set -o pipefail; $(call ECO_CHECK,$(ECO_ROUTED),$(CURDIR)/$(FLOW_REPORTS)/5_3_eco_drc.rpt,fast) 2>&1 | tee $(FLOW_LOGS)/5_3_eco_check_fast.log
	cp $(FLOW_RESULTS)/$(ECO_ROUTED).odb $@

# The check must fail on the routed database before the repairs, and on
# the first route, before its antenna rounds, with a report that holds a
# route marker.
check-eco-bad: $(call eco_spefs,5_2_route) $(call eco_spefs,5_3_8_eco_route)
	@mkdir -p $(FLOW_LOGS)
	@if $(call ECO_CHECK,5_2_route,$(CURDIR)/$(FLOW_REPORTS)/5_3_eco_drc.rpt,slow) > $(FLOW_LOGS)/check_eco_bad.log 2>&1; then \
	    echo "check-eco-bad: the check passed the unrepaired routed database"; exit 1; \
	fi
	@grep -E "FAIL  (slew|capacitance)" $(FLOW_LOGS)/check_eco_bad.log
	@if $(call ECO_CHECK,5_3_8_eco_route,$(CURDIR)/tests/cases/eco_bad_drc.rpt,slow) > $(FLOW_LOGS)/check_eco_bad_route.log 2>&1; then \
	    echo "check-eco-bad: the check passed the first route before its antenna rounds"; exit 1; \
	fi
	@grep "FAIL  antenna" $(FLOW_LOGS)/check_eco_bad_route.log
	@grep "FAIL  drc" $(FLOW_LOGS)/check_eco_bad_route.log

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

FINAL_INPUTS := $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/final.tcl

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
	set -o pipefail; $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_bad_utilization.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan_bad_utilization_prepare.log
	@if $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_BUILD)/bad/floorplan_bad_utilization.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad_utilization.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a placement 2.5 points fuller"; exit 1; \
	fi
	@grep "FAIL  utilization" $(FLOW_LOGS)/check_floorplan_bad_utilization.log
	set -o pipefail; $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_bad_scan_enable.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan_bad_scan_enable_prepare.log
	@if $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_BUILD)/bad/floorplan_bad_scan_enable.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad_scan_enable.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a ring scan flop with its scan enable on test_mode"; exit 1; \
	fi
	@grep "FAIL  scan_enable" $(FLOW_LOGS)/check_floorplan_bad_scan_enable.log

# The routed database is held to the same targets, with utilization only
# reported and every signal wire on Metal1 to Metal5. Sign-off's routing
# check counts ports, and every signal port here is a bond pad on
# TopMetal2, so this check holds the signal layers.
check-floorplan-routed: $(FLOW_RESULTS)/6_final.odb
	set -o pipefail; $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb CHECK_STAGE=routed \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan_routed.log

check-floorplan-routed-bad: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(FLOW_BUILD)/bad
	set -o pipefail; $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb \
	    $(OPENROAD) -no_init -exit tests/cases/floorplan_bad_layer.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan_bad_layer_prepare.log
	@if $(FLOW_ENV) CHECK_ODB=$(CURDIR)/$(FLOW_BUILD)/bad/floorplan_bad_layer.odb CHECK_STAGE=routed \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_routed_bad.log 2>&1; then \
	    echo "check-floorplan-routed-bad: the check passed a signal wire on TopMetal1"; exit 1; \
	fi
	@grep "FAIL  layers" $(FLOW_LOGS)/check_floorplan_routed_bad.log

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

# PICTURE_COLOUR=unit or group colours the cells by unit or by shift group
# instead of drawing their density.
PICTURE_STAGE      ?= 3_place
PICTURE_CONGESTION ?=
PICTURE_COLOUR     ?=
PICTURE_NAME       := $(PICTURE_STAGE)$(if $(PICTURE_COLOUR),_$(PICTURE_COLOUR))

flow-picture: $(FLOW_RESULTS)/$(PICTURE_STAGE).odb
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(FLOW_ENV) PICTURE_ODB=$(CURDIR)/$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(FLOW_REPORTS)/$(PICTURE_NAME).boxes \
	    PICTURE_COLOUR=$(PICTURE_COLOUR) $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_LOGS)/$(PICTURE_NAME)_picture.log 2>&1 \
	    || { grep -E "^(Error|picture)" $(FLOW_LOGS)/$(PICTURE_NAME)_picture.log; exit 1; }
	@grep "^picture:" $(FLOW_LOGS)/$(PICTURE_NAME)_picture.log || true
	$(PYTHON) $(FLOW_SCRIPTS)/picture.py $(FLOW_REPORTS)/$(PICTURE_NAME).boxes $(FLOW_REPORTS)/$(PICTURE_NAME).png $(PICTURE_CONGESTION)

# ----------------------------------------------------------------------------
# GDS with seal ring and fill
# ----------------------------------------------------------------------------

GDS_STAGE      ?= 6_final
GDS_BUILD      := $(FLOW_BUILD)/gds
GDS_THREADS    := 8
GDS_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_TECH_LEF   := $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
GDS_CELL_LEFS  := $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(GDS_KIT)/sg13g2_io/lef/sg13g2_io.lef \
                  $(GDS_PLATFORM)/lef/bondpad_70x70.lef
GDS_CELL_GDS   := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(GDS_KIT)/sg13g2_io/gds/sg13g2_io.gds \
                  $(GDS_PLATFORM)/gds/bondpad_70x70.gds
GDS_SCRIPTS    := $(addprefix $(FLOW_SCRIPTS)/,gds_def.tcl gds_stream.py gds_fill.py gds_density.py)
GDS_INPUTS     := $(FLOW_RESULTS)/$(GDS_STAGE).odb $(GDS_SCRIPTS)
GDS_WORK        = $(GDS_BUILD)/$(GDS_STAGE)
KLAYOUT        ?= klayout
PYTHON_EXE     ?= python3

# The kit's seal ring and filler scripts find their PCells and fill macros
# through PDK and KLAYOUT_PATH. KLAYOUT_HOME keeps KLayout's settings here.
GDS_KIT_ENV     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(GDS_KLAYOUT) KLAYOUT_HOME=$(CURDIR)/$(GDS_BUILD)/klayout

# The bond pad has no view in the kit's libs.ref, so it comes from the platform.
gds_stream = $(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_stream.py --map $(GDS_PLATFORM)/sg13g2.map \
    --macros $(GDS_KIT)/sg13g2_sram $(addprefix --lef ,$(1)) $(addprefix --gds ,$(2))

.PHONY: flow-gds flow-gds-bad flow-gds-picture

flow-gds: $(FLOW_RESULTS)/$(GDS_STAGE).gds

flow-gds-picture: $(FLOW_RESULTS)/$(GDS_STAGE).gds
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_picture.py $< $(GDS_KLAYOUT)/tech/sg13g2.lyp $(FLOW_REPORTS)/$(GDS_STAGE)_gds.png

$(FLOW_STAMPS)/gds_$(GDS_STAGE): $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(GDS_TECH_LEF) $(GDS_CELL_LEFS) $(GDS_CELL_GDS))

# Each step writes a new file, so a step that stops leaves nothing for the next.
$(FLOW_RESULTS)/$(GDS_STAGE).gds: $(FLOW_STAMPS)/gds_$(GDS_STAGE)
	@mkdir -p $(GDS_BUILD)/klayout $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -f $@ $(GDS_WORK)_*.gds $(GDS_WORK)_die.txt
	set -o pipefail; $(FLOW_ENV) FLOW_THREADS=$(GDS_THREADS) GDS_STAGE=$(GDS_STAGE) GDS_DIE=$(GDS_WORK)_die.txt \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/gds_def.tcl 2>&1 | tee $(FLOW_LOGS)/$(GDS_STAGE)_gds_def.log
	set -o pipefail; $(call gds_stream,$(GDS_TECH_LEF) $(GDS_CELL_LEFS),$(GDS_CELL_GDS)) \
	    --def $(FLOW_RESULTS)/$(GDS_STAGE)_gds.def --top cardston --out $(GDS_WORK)_stream.gds \
	    --report $(FLOW_REPORTS)/$(GDS_STAGE)_gds_stream.txt 2>&1 | tee $(FLOW_LOGS)/$(GDS_STAGE)_gds_stream.log
	set -o pipefail; read width height x y < $(GDS_WORK)_die.txt; \
	$(GDS_KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(GDS_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$width -rd height=$$height -rd offset_x=$$x -rd offset_y=$$y \
	    -rd input=$(GDS_WORK)_stream.gds -rd output=$(GDS_WORK)_seal.gds 2>&1 | tee $(FLOW_LOGS)/$(GDS_STAGE)_gds_seal.log
	set -o pipefail; $(GDS_KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(GDS_KLAYOUT)/tech/scripts/filler.py -rd no_activ -rd no_metal \
	    -rd output_file=$(GDS_WORK)_metal.gds $(GDS_WORK)_seal.gds 2>&1 | tee $(FLOW_LOGS)/$(GDS_STAGE)_gds_metal.log
	set -o pipefail; $(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_fill.py --gds $(GDS_WORK)_metal.gds --threads $(GDS_THREADS) \
	    --def $(FLOW_RESULTS)/$(GDS_STAGE)_gds.def --top cardston --out $(GDS_WORK)_filled.gds \
	    --report $(FLOW_REPORTS)/$(GDS_STAGE)_gds_fill.txt 2>&1 | tee $(FLOW_LOGS)/$(GDS_STAGE)_gds_fill.log
	set -o pipefail; $(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_density.py --gds $(GDS_WORK)_filled.gds --top cardston \
	    --deck $(GDS_KLAYOUT)/tech/drc/run_drc.py --run-dir $(GDS_WORK)_density --threads $(GDS_THREADS) \
	    --report $(FLOW_REPORTS)/$(GDS_STAGE)_gds_density.txt 2>&1 | tee $(FLOW_LOGS)/$(GDS_STAGE)_gds_density.log
	cp $(GDS_WORK)_filled.gds $@

# The slice streams clean with all its views. Without the technology LEF,
# KLayout drops its vias and draws its wires without width, with warnings
# only, and without the cell GDS its cells stay LEF abstracts. The stream
# must stop on both, so this target succeeds only when it does.
GDS_SLICE      := tests/cases/gds_slice.def
GDS_SLICE_LEF  := $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
GDS_SLICE_GDS  := $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

flow-gds-bad:
	@mkdir -p $(GDS_BUILD)/bad $(FLOW_LOGS)
	$(call gds_stream,$(GDS_TECH_LEF) $(GDS_SLICE_LEF),$(GDS_SLICE_GDS)) --def $(GDS_SLICE) --top slice \
	    --out $(GDS_BUILD)/bad/slice.gds --report $(GDS_BUILD)/bad/slice.txt
	@if $(call gds_stream,$(GDS_SLICE_LEF),$(GDS_SLICE_GDS)) --def $(GDS_SLICE) --top slice \
	    --out $(GDS_BUILD)/bad/slice_no_tech.gds --report $(GDS_BUILD)/bad/slice_no_tech.txt \
	    > $(FLOW_LOGS)/gds_bad_no_tech.log 2>&1; then \
	    echo "flow-gds-bad: the stream passed without the technology LEF"; exit 1; \
	fi
	@grep "FAIL" $(FLOW_LOGS)/gds_bad_no_tech.log
	@if $(call gds_stream,$(GDS_TECH_LEF) $(GDS_SLICE_LEF),) --def $(GDS_SLICE) --top slice \
	    --out $(GDS_BUILD)/bad/slice_no_cells.gds --report $(GDS_BUILD)/bad/slice_no_cells.txt \
	    > $(FLOW_LOGS)/gds_bad_no_cells.log 2>&1; then \
	    echo "flow-gds-bad: the stream passed without the cell GDS"; exit 1; \
	fi
	@grep "FAIL" $(FLOW_LOGS)/gds_bad_no_cells.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view is built from the final database as it stands. The database
# stamp has no rule that could rebuild 6_final.odb, so a missing database
# stops the hand-off instead of rerunning the flow.
HANDOFF          := $(FLOW_BUILD)/handoff
HANDOFF_WORK     := $(FLOW_BUILD)/handoff_work
HANDOFF_ODB      := $(FLOW_RESULTS)/6_final.odb
HANDOFF_STAMP    := $(FLOW_STAMPS)/handoff_database
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func mbist shift capture
HANDOFF_SESSION   = FLOW_THREADS=4 HANDOFF_DIR=$(CURDIR)/$(HANDOFF)
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/cardston_func_model.sdc

# A timer warning while a view is written, such as a constraint that
# names a missing object, fails that view.
handoff_warnings = @if grep -E "WARNING STA-[0-9]+" $(1); then echo "handoff: the timer warned, see $(1)"; rm -f $@; exit 1; fi

# Capacitance of each corner against the nominal extraction rules
handoff_scale = $(if $(filter slow,$(1)),1.12,$(if $(filter fast,$(1)),0.88,1))

HANDOFF_VIEWS := $(HANDOFF)/cardston.gds $(HANDOFF)/cardston.lef $(HANDOFF)/cardston.v $(HANDOFF)/cardston_lvs.v \
                 $(HANDOFF)/cardston.chains \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cardston_$(corner).spef $(HANDOFF)/cardston_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/cardston_$(mode).sdc $(HANDOFF)/cardston_$(mode)_written.sdc)

.PHONY: handoff handoff-views handoff-load handoff-load-views handoff-load-bad

handoff: handoff-views
	$(call handoff_load,$(HANDOFF),$(HANDOFF_WORK)/load,$(HANDOFF_LOADS))

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_STAMP): FORCE
	@test -f $(HANDOFF_ODB) || { echo "handoff: no routed database $(HANDOFF_ODB); the views are built from it and never rebuild it"; exit 1; }
	$(call stamp,$(HANDOFF_ODB))

# GDS with seal ring and fill, from the GDS recipe without its flow stages
$(HANDOFF)/cardston.gds: $(HANDOFF_STAMP) FORCE
	$(MAKE) --no-print-directory -o $(HANDOFF_ODB) flow-gds GDS_STAGE=6_final
	@mkdir -p $(HANDOFF)
	cmp -s $(FLOW_RESULTS)/6_final.gds $@ || cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF)/cardston.lef $(HANDOFF)/cardston.v $(HANDOFF)/cardston_lvs.v &: $(HANDOFF_STAMP) $(FLOW_SCRIPTS)/handoff_abstract.tcl
	@mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/cardston.lef $(HANDOFF)/cardston.v $(HANDOFF)/cardston_lvs.v
	$(call run_openroad,handoff_abstract,$(HANDOFF_SESSION),handoff_abstract)

# One extraction with the kit's nominal rules, scaled to each corner as
# sign-off scales it
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_STAMP) $(FLOW_SCRIPTS)/handoff_extract.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@
	$(call run_openroad,handoff_extract,$(HANDOFF_SESSION) HANDOFF_SPEF=$(CURDIR)/$@,handoff_extract)

$(HANDOFF)/cardston_%.spef: $(HANDOFF_WORK)/nominal.spef
	@mkdir -p $(HANDOFF)
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(call handoff_scale,$*) PF/' $< > $@.new
	grep -q '^\*C_UNIT $(call handoff_scale,$*) PF$$' $@.new
	mv $@.new $@

# The timing models take the func constraints without the board driver,
# which the model would count into every arc from an input.
$(HANDOFF_MODEL_SDC): flow/constraints/cardston_func.sdc
	@mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell/d' $< > $@.new
	@if grep -n set_driving_cell $@.new; then echo "handoff: a driving cell is left in $@"; exit 1; fi
	mv $@.new $@

$(HANDOFF)/cardston_%.lib: $(HANDOFF)/cardston_%.spef $(HANDOFF_MODEL_SDC) $(FLOW_SCRIPTS)/handoff_model.tcl $(HANDOFF_STAMP)
	rm -f $@
	$(call run_openroad,handoff_model,$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_MODEL_SDC=$(CURDIR)/$(HANDOFF_MODEL_SDC),handoff_model_$*)
	$(call handoff_warnings,$(FLOW_LOGS)/handoff_model_$*.log)

$(HANDOFF)/cardston_%.sdc: flow/constraints/cardston_%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cardston_%_written.sdc: flow/constraints/cardston_%.sdc $(FLOW_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF)
	rm -f $@
	$(call run_openroad,handoff_sdc,$(HANDOFF_SESSION) HANDOFF_MODE=$*,handoff_sdc_$*)
	$(call handoff_warnings,$(FLOW_LOGS)/handoff_sdc_$*.log)

$(HANDOFF)/cardston.chains: $(SIM_CHAINS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Hand-off load check
# ----------------------------------------------------------------------------

# Each view is read back in a fresh session: the abstract, the models and
# the LVS netlist in one, the netlist with one corner's parasitics and one
# mode's written constraints in each of the loads, the GDS in KLayout and
# the chain file against the netlist. A session that stops leaves a FAIL
# line with its first error. Arguments: view folder, record folder, loads.
HANDOFF_LOADS := func:slow func:typ func:fast mbist:slow shift:slow capture:slow
HANDOFF_LINE  := printf "%-9s %-26s %-5s %s\n"

handoff_stopped = { status=1; $(HANDOFF_LINE) $(1) - FAIL "the session stopped: $$(grep -m1 -E '^(Error|\[ERROR)' $(2) || echo 'no error line, see $(2)')" >> $(3); }

define handoff_load
	@rm -rf $(2)
	@mkdir -p $(2)
	@status=0; \
	$(FLOW_ENV) FLOW_THREADS=4 HANDOFF_DIR=$(CURDIR)/$(1) HANDOFF_RECORD=$(CURDIR)/$(2)/views.txt \
	    $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/handoff_load_views.tcl > $(2)/views.log 2>&1 \
	    || $(call handoff_stopped,views,$(2)/views.log,$(2)/views.txt); \
	for load in $(3); do \
	    mode=$${load%:*}; corner=$${load#*:}; part=$${mode}_$$corner; \
	    echo "handoff: loading $$mode at $$corner"; \
	    $(FLOW_ENV) FLOW_THREADS=4 HANDOFF_DIR=$(CURDIR)/$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        HANDOFF_RECORD=$(CURDIR)/$(2)/$$part.txt \
	        $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/handoff_load.tcl > $(2)/$$part.log 2>&1 \
	        || $(call handoff_stopped,$$part,$(2)/$$part.log,$(2)/$$part.txt); \
	done; \
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/handoff_load_gds.py --gds $(1)/cardston.gds --lef $(1)/cardston.lef \
	    --record $(2)/gds.txt > $(2)/gds.log 2>&1 || $(call handoff_stopped,gds,$(2)/gds.log,$(2)/gds.txt); \
	if $(PYTHON) scripts/scan_shift_sim.py --netlist $(1)/cardston.v --chains $(1)/cardston.chains \
	    --build $(2)/chains --no-simulation > $(2)/chains.log 2>&1; then \
	    $(HANDOFF_LINE) chains cardston.chains PASS "headers, pads and elements match cardston.v" > $(2)/chains.txt; \
	else \
	    $(HANDOFF_LINE) chains cardston.chains FAIL "$$(grep -m1 -E '^(FAIL|SCAN)' $(2)/chains.log)" > $(2)/chains.txt; status=1; \
	fi; \
	{ echo "Hand-off load check of $(1), $$(date -u '+%Y-%m-%d %H:%M UTC')"; echo; \
	  $(HANDOFF_LINE) View File Load Detail; \
	  cat $(2)/views.txt $(foreach load,$(3),$(2)/$(subst :,_,$(load)).txt) $(2)/gds.txt $(2)/chains.txt; \
	  if grep -q " FAIL " $(2)/*.txt; then status=1; fi; \
	  echo; echo "HANDOFF LOAD $$([ $$status = 0 ] && echo PASS || echo FAIL)"; } > $(1)/load_report.txt; \
	cat $(1)/load_report.txt; \
	exit $$status
endef

handoff-load:
	$(call handoff_load,$(HANDOFF),$(HANDOFF_WORK)/load,$(HANDOFF_LOADS))

# The load check must fail on views with the slow corner's parasitics cut
# in half. The other views are links to the built ones.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-load-bad: handoff-views
	@rm -rf $(HANDOFF_BAD)/views
	@mkdir -p $(HANDOFF_BAD)/views
	for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(CURDIR)/$(HANDOFF)/$$view $(HANDOFF_BAD)/views/$$view; done
	rm $(HANDOFF_BAD)/views/cardston_slow.spef
	head -c $$(( $$(stat -c %s $(HANDOFF)/cardston_slow.spef) / 2 )) $(HANDOFF)/cardston_slow.spef \
	    > $(HANDOFF_BAD)/views/cardston_slow.spef
	@if $(MAKE) --no-print-directory handoff-load-views HANDOFF_LOAD_VIEWS=$(HANDOFF_BAD)/views \
	    HANDOFF_LOAD_RECORDS=$(HANDOFF_BAD)/load HANDOFF_LOAD_LIST=func:slow > $(HANDOFF_BAD)/load.log 2>&1; then \
	    echo "handoff-load-bad: the load check passed a truncated SPEF"; exit 1; \
	fi
	@grep -E "^(spef|func_slow) .* FAIL " $(HANDOFF_BAD)/views/load_report.txt
	@grep -q "HANDOFF LOAD FAIL" $(HANDOFF_BAD)/views/load_report.txt
	@echo "handoff-load-bad: the truncated SPEF fails the load check as it must"

handoff-load-views:
	$(call handoff_load,$(HANDOFF_LOAD_VIEWS),$(HANDOFF_LOAD_RECORDS),$(HANDOFF_LOAD_LIST))
