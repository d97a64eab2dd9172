# ============================================================================
# power_mbist.toml   Memory BIST power workload
# ============================================================================

# The window covers 40 us of the 44.6 us test of all 12 memories.
[power]
mode     = "mbist"
workload = "test=mbist_power"
from_ns  = "bist_from_ns"
to_ns    = "bist_to_ns"
