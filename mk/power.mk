# ============================================================================
# power.mk   Power and IR drop of the BIST and capture workloads
# ============================================================================

.PHONY: power-mbist power-capture

# Each variant file gives the mode, the bench run and its window. Both need
# the routed database of the configuration's stage.
power-mbist power-capture: power-%:
	$(SIGNOFF) run $(CONFIG) --only power,ir -D variant=$* -j $(SIGNOFF_THREADS) --out build/signoff/power-$*
