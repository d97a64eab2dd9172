# ============================================================================
# power_shift.toml   Staggered shift power workload
# ============================================================================

[power]
mode     = "shift"
workload = "test=shift_power"
