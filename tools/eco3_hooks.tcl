# ============================================================================
# eco3_hooks.tcl : layout tool's own commands, called by the mended ECO
# ============================================================================

# One round of repair on extracted wires. Every start cell is held by the
# caller, so only new cells are sized, buffered and moved; the die is not
# placed again, and ends that meet the hold margin get no padding.
proc eco3_repair {setup_margin hold_margin slew_margin} {
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
