# ============================================================================
# timing.tcl : timing of a saved step in one sign-off mode
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/$::env(TIMING_STEP).odb
source $flow_dir/load.tcl

estimate_parasitics -placement

set step $::env(TIMING_STEP)_$::env(TIMING_MODE)
source $flow_dir/reports.tcl
