# ============================================================================
# shift.sdc : siskin_acq constraints, scan shift mode
# ============================================================================

set timing_mode shift
source constraints/siskin_acq.sdc
