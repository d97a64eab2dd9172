# ============================================================================
# antenna_deck.mk   The strict antenna deck and its test on two small layouts
# ============================================================================

.PHONY: antenna-deck check-antenna-deck-bad

ANTENNA_DECK       := build/decks/antenna_strict.drc
ANTENNA_DECK_CASES := build/decks/cases

# Made again on every run, so that it always follows the installed kit.
antenna-deck:
	scripts/antenna_deck.sh $(ANTENNA_DECK)

# The deck must report the gate whose diode only Metal4 joins (late.gds,
# with its Metal3 plate) and must pass the same gate with its diode joined
# on Metal1 (early.gds). A report that is missing, unreadable or on another
# cell fails the test.
check-antenna-deck-bad: antenna-deck
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_cases.py $(ANTENNA_DECK_CASES)
	set -e; for case in late early; do \
	    rm -f $(ANTENNA_DECK_CASES)/$$case.lyrdb; \
	    klayout -b -r $(ANTENNA_DECK) -rd input=$(CURDIR)/$(ANTENNA_DECK_CASES)/$$case.gds -rd topcell=antenna_case \
	        -rd report=$(CURDIR)/$(ANTENNA_DECK_CASES)/$$case.lyrdb -rd threads=1 \
	        > $(ANTENNA_DECK_CASES)/$$case.log 2>&1; \
	done
	$(PYTHON) scripts/antenna_deck_result.py $(ANTENNA_DECK_CASES)/late.lyrdb antenna_case --expect Ant.b_Metal3
	$(PYTHON) scripts/antenna_deck_result.py $(ANTENNA_DECK_CASES)/early.lyrdb antenna_case --expect none
