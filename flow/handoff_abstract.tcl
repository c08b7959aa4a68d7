# ============================================================================
# handoff_abstract.tcl : LEF abstract of the routed block
# ============================================================================

source $::env(FLOW_SCRIPTS)/handoff_load.tcl

write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
