# ============================================================================
# place_global.tcl : global placement, scan stitch and legal placement
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/2_floorplan.odb
source $flow_dir/load.tcl
source $flow_dir/checks.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db  $out_dir/3_1_place_gp_unstitched.odb
write_def $out_dir/3_1_place_gp_unstitched.def

# ----------------------------------------------------------------------------
# Scan chains, ties and spares
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

foreach tie [list $::env(TIE_LO_CELL)/L $::env(TIE_HI_CELL)/H] {
  repair_tie_fanout -separation 1 $tie
}
source $flow_dir/spares.tcl
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# The scan wires are not timed in function mode, so the cells keep the
# places of the timing-driven run and are only legalized.
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_constraints

write_db      $out_dir/3_2_place_gp.odb
write_def     $out_dir/3_2_place_gp.def
write_verilog $out_dir/3_2_place_gp.v
