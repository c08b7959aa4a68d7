# ============================================================================
# final.tcl : routed repair, fill, extraction and views
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/5_2_route.odb
source $flow_dir/load.tcl
source $flow_dir/checks.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(RCX_RULES_FILE)] && $::env(RCX_RULES_FILE) ne ""} {
  set rules $::env(RCX_RULES_FILE)
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
routed_repair $rules

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies
check_constraints

# The router's patches are lost in extraction, so the views are written first.
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
# The kit has one set of extraction rules, so both corners share the SPEF.
write_spef $out_dir/6_final.spef
set step 6_final
source $flow_dir/reports.tcl
report_clock_skew > $out_dir/reports/6_final_skew.txt
