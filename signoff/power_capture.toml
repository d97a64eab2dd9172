# ============================================================================
# power_capture.toml   Scan capture power workload
# ============================================================================

# The window covers the burst of capture pulses alone, after random data
# have been loaded into every chain.
[power]
mode     = "capture"
workload = "test=capture_power"
from_ns  = "capture_from_ns"
to_ns    = "capture_to_ns"
