# ============================================================================
# eco_rc.tcl : frozen layout extracted under both kit releases
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set input_db $::env(FLOW_DIR)/6_final.odb
source $flow_dir/load.tcl
set kit_rules $::env(KIT11_RULES)
set old_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Sample nets: the clock root, which runs on M6, and a register output on M2
# and M3
set sample_nets [list [get_nets -of_objects [get_pins clkbuf_0_clk/Y]] [get_nets _001001_]]
report_wire_length -net [lmap net $sample_nets {get_full_name $net}] -detailed_route -verbose

# ----------------------------------------------------------------------------
# Installed rules, then kit release 1.1
# ----------------------------------------------------------------------------
set before {}
extract_parasitics -for_timing -ext_model_file $old_rules
foreach net $sample_nets {
  lappend before [get_property $net wire_capacitance]
}
extract_parasitics -for_timing -ext_model_file $kit_rules
puts [format "%-24s %12s %12s %8s" net "kit 1.0 fF" "kit 1.1 fF" ratio]
foreach net $sample_nets old $before {
  set new [get_property $net wire_capacitance]
  puts [format "%-24s %12.3f %12.3f %8.3f" [get_full_name $net] $old $new [expr {$new / $old}]]
}

# The timing of the frozen layout reads this SPEF, couplings included.
extract_parasitics -ext_model_file $kit_rules
write_spef $::env(ECO_BEFORE_SPEF)
