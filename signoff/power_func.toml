# ============================================================================
# power_func.toml   Functional power workload
# ============================================================================

[power]
mode     = "func"
workload = "test=workload"
