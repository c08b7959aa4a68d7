# ============================================================================
# synth.tcl : gatesyn synthesis of siskin_acq
# ============================================================================

set out_dir $::env(SYNTH_DIR)
set threads $::env(NUM_CORES)

set_thread_count $threads

# Libraries, macros last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high [list $::env(TIE_HI_CELL) H] -low [list $::env(TIE_LO_CELL) L]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
if {[info exists ::env(LAYER_RC_FILE)] && $::env(LAYER_RC_FILE) ne ""} {
  flow_source $::env(LAYER_RC_FILE)
} else {
  flow_source $::env(PLATFORM_DIR)/setRC.tcl
}

# Sources
read_rtl -arrays bits -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
set_reset_inputs {rst_n fe_rst_n}

# A run for the cell count of each unit keeps the units' borders.
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# Registers as the RTL writes them
# The sign-off RTL check pairs registers by name and cannot follow constant,
# equal or complementary registers that are joined, so all of them stay.
# Macros stay even where a unit does not read them yet, since the floorplan
# places all ten.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Threshold mix and aim
# At the default price of leakage a third of the cells came out SLVT, over
# the limit of 35%; twice that price left about a quarter. Placement took
# about 150 ps from the deepest paths of the first trial, which synthesis had
# left with a few ps to spare, so synthesis aims at 823 ps of the 943.
set_layout_estimate -figures {leak_price 0.08 aim 0.872}

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SYNTH_SDC_FILE)

synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# Reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_cell_usage > $out_dir/synth_cells_by_module.txt
write_register_record -flat $out_dir/synth_registers.tsv

write_netlist -flat $out_dir/synth.v
