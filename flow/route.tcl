# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/4_cts.odb
source $flow_dir/load.tcl
source $flow_dir/checks.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they are kept half free.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)

global_route -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -copy_registers off -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
set step 5_1_grt
source $flow_dir/reports.tcl
write_db $out_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out_dir/reports/5_2_route_drc.rpt -verbose 1

write_db  $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
