# ============================================================================
# func.sdc : siskin_acq constraints, function mode
# ============================================================================

set timing_mode func
source constraints/siskin_acq.sdc
