# ============================================================================
# eco2_hooks.tcl : layout tool's own commands, called by the spare ECO
# ============================================================================

# Route of the changed nets: antenna violations are cured with metal bridges
# alone, because a repeater or diode would add a cell to a layout whose base
# layers are frozen.
proc eco_route_nets {args} {
  detailed_route {*}$args -bridge_antennas
}

# Rule violations of the whole routed layout, and opens or dead ends of its
# wires, as one count
proc eco_route_faults {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  set handle [open $report]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set wiring [check_wiring]
  puts "eco2: $violations rule violations, $wiring wiring faults"
  expr {$violations + $wiring}
}

# Layers of the changed nets alone, while the block's range stays; an empty
# range drops them again.
proc eco_net_layers {layers nets} {
  if {$layers eq ""} {
    set_net_routing -reset $nets
  } else {
    set_net_routing -layers $layers $nets
  }
}
