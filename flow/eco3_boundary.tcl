# ============================================================================
# eco3_boundary.tcl : times at the borders of the cones to resynthesize
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set input_db $::env(TIMING_DB)
source $flow_dir/load.tcl
source $::env(KIT11_LAYER_RC)
set_wire_rc -clock -layer M5
read_spef $::env(TIMING_SPEF)

# Each input of the cones arrives as its start net does, plus the tap buffer
# that keeps the start paths as they were; each output is due at its
# register as the register's own check requires. Times count from a common
# reference, so that every border path keeps its slack.
set period    [get_property [get_clocks clk] period]
set reference $::env(ECO3_BORDER_REFERENCE_PS)
set tap_delay $::env(ECO3_TAP_DELAY_PS)

set sdc [open $::env(ECO3_CONE_SDC) w]
puts $sdc "create_clock -name clk -period $period"
set handle [open $::env(ECO3_BOUNDARY)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words kind port name pin
  set name [string map {[ \\[ ] \\]} $name]
  if {$kind eq "input"} {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco3_boundary: net $name has [llength $driver] drivers"
    }
    set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
    puts $sdc [format "set_input_delay -clock clk %.1f \[get_ports %s\]" [expr {$arrival - $reference + $tap_delay}] $port]
  } else {
    set data [get_pins $name/$pin]
    set required [expr {min([get_property $data arrival_max_rise] + [get_property $data slack_max_rise],
                            [get_property $data arrival_max_fall] + [get_property $data slack_max_fall])}]
    puts $sdc [format "set_output_delay -clock clk %.1f \[get_ports %s\]" [expr {$period - $required + $reference}] $port]
  }
}
close $handle
close $sdc
