# ============================================================================
# place_repair.tcl : electrical repair and legal placement
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/3_2_place_gp.odb
source $flow_dir/load.tcl
source $flow_dir/checks.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets its own buffer, so the outside load and drive
# stay off the internal nets. The port nets are then held, because timing
# repair otherwise removes some of these buffers and hangs logic straight on
# the port (three inputs in the first layout of run r10).
buffer_ports
foreach port [get_ports -filter "direction == input || direction == output"] {
  set name [get_name $port]
  if {$name ni {clk fe_clk}} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# Ports under case analysis keep all their loads unless -case_ports is
# given, and the sign-off modes hold scan_en and test_mode so.
repair_design -case_ports

# Long buffer chains on wide nets (resets, scan_en) and late logic are
# mended before the tree. Registers are not copied, so that the sign-off
# checks still pair every register with the RTL's.
repair_timing -setup -copy_registers off
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

check_macros
check_supplies
check_constraints

estimate_parasitics -placement
set step 3_3_place
source $flow_dir/reports.tcl

write_db  $out_dir/3_3_place.odb
write_def $out_dir/3_3_place.def
