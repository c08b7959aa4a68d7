# ============================================================================
# handoff_model.tcl : Liberty timing model at one corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/handoff_load.tcl

read_handoff_sdc $::env(HANDOFF_SDC)

# The kit has one set of extraction rules, so every corner reads this SPEF.
read_spef $handoff_source/$::env(HANDOFF_STAGE).spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$handoff_corner -cell_name $design \
  $handoff_dir/${design}_$handoff_corner.lib
