# ============================================================================
# power_func.toml   Functional power workload
# ============================================================================

# The window covers 13.3 us of sampling inside a 1,280-pixel line while the first symbol decodes.
[power]
mode     = "func"
workload = "test=func_power"
from_ns  = "func_from_ns"
to_ns    = "func_to_ns"
