# ============================================================================
# bench.mk   Vector files of the top-level testbench
# ============================================================================

.PHONY: bench-vectors

model: bench-vectors

bench-vectors:
	$(PYTHON) model/vectors.py
