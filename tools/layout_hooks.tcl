# ============================================================================
# layout_hooks.tcl : layout tool's own commands, called by the flow
# ============================================================================

# Repair on extracted wires, with a new route and extraction each round;
# rounds that make timing worse are undone.
proc routed_repair {rules} {
  repair_routed_timing -rounds 4 \
    -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) -hold_margin $::env(ROUTED_HOLD_MARGIN_PS) \
    -extract_args [list -ext_model_file $rules] \
    -repair_args {-copy_registers off}
}
