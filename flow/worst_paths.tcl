# ============================================================================
# worst_paths.tcl : worst setup and hold paths in full
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/6_final.odb
source $flow_dir/load.tcl

# The flow's SPEF, or the sign-off run's SPEF of each corner where given, so
# that the paths are those that sign-off ranks first
set slow_spef $out_dir/6_final.spef
set fast_spef $out_dir/6_final.spef
if {[info exists ::env(SLOW_SPEF)]} {
  set slow_spef $::env(SLOW_SPEF)
  set fast_spef $::env(FAST_SPEF)
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# Setup at SS and hold at FF, pins and nets shown so that wire and cell
# delays stand apart
set fields {input_pins slew cap nets}
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -fields $fields -digits 2 > $out_dir/reports/worst_setup.txt
report_checks -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1 \
  -sort_by_slack -fields $fields -digits 2 > $out_dir/reports/worst_hold.txt
