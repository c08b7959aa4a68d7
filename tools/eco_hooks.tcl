# ============================================================================
# eco_hooks.tcl : layout tool's own commands, called by the ECO
# ============================================================================

# Timing repair of the ECO: unchanged cells stay where they are and are
# never removed, and ends that meet the margin get no padding, so that
# changes stay within budget and no start cell leaves its place.
proc eco_repair_timing {args} {
  repair_timing {*}$args -skip_cell_moves -skip_buffer_removal -hold_missed_only
}
