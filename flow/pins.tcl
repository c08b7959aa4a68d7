# ============================================================================
# pins.tcl : ports on the west and east edges
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Sample bus and chain inputs to the west, streams and chain outputs east
set_io_pin_constraint -pin_names [port_names $::env(WEST_PINS)] -region left:*
set_io_pin_constraint -pin_names [port_names $::env(EAST_PINS)] -region right:*

foreach bus {s_axis_tdata m_axis_tdata} {
  set_io_pin_constraint -group -order -pin_names [port_names "${bus}*"]
}

# The long edges face the neighbours to the north and south.
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 \
  -exclude top:* -exclude bottom:* \
  -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks
