# ============================================================================
# eco_timing.tcl : one mode and corner under kit release 1.1
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set input_db $::env(TIMING_DB)
source $flow_dir/load.tcl
source $::env(KIT11_LAYER_RC)
set_wire_rc -clock -layer M5
read_spef $::env(TIMING_SPEF)

set report $::env(TIMING_REPORT)
set name   [file rootname $report]
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > ${name}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded > ${name}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${name}_electrical.txt

# ----------------------------------------------------------------------------
# Failing endpoints by unit, and the layers of their nets
# ----------------------------------------------------------------------------
set routed_nets [dict create]
set summary [open $report w]
puts $summary [format "%-8s %10s %10s %8s  %s" check "WNS ps" "TNS ps" failing "worst endpoint"]
foreach check {max min} label {setup hold} {
  set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [sta::worst_slack_cmd $check]
  set worst_end ""
  set by_unit [dict create]
  foreach path_end $ends {
    set end_pin [get_full_name [$path_end endpoint]]
    set unit [expr {[string match "*.*" $end_pin] ? [lindex [split $end_pin .] 0] : "ports"}]
    dict incr by_unit $unit
    if {$worst_end eq "" || [$path_end slack] <= $worst} {
      set worst_end $end_pin
    }
    foreach pin [[$path_end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set routed_nets [get_full_name $net] 1
      }
    }
  }
  puts $summary [format "%-8s %10.1f %10.1f %8d  %s" $label [expr {$worst * 1e12}] \
    [expr {[sta::total_negative_slack_cmd $check] * 1e12}] [llength $ends] $worst_end]
  dict for {unit count} $by_unit {
    puts $summary [format "  %-6s %-22s %8d" $label $unit $count]
  }
}

# Routed length by layer of every net on a failing path
if {[dict size $routed_nets] > 0} {
  utl::redirectStringBegin
  report_wire_length -net [dict keys $routed_nets] -detailed_route -verbose
  set lengths [utl::redirectStringEnd]
  set by_layer [dict create]
  set in_route 0
  foreach line [split $lengths "\n"] {
    if {[regexp {GRT-0237} $line]} {
      set in_route 0
    } elseif {[regexp {GRT-0240} $line]} {
      set in_route 1
    } elseif {$in_route && [regexp {Layer\s+(\S+)\s*:\s*([0-9.]+)um} $line -> layer length]} {
      dict set by_layer $layer [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] + $length : $length}]
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $by_layer]]
  puts $summary "wire on failing paths: [dict size $routed_nets] nets, [format %.0f $total] um"
  foreach layer [lsort [dict keys $by_layer]] {
    puts $summary [format "  %-4s %10.1f um %6.1f %%" $layer [dict get $by_layer $layer] \
      [expr {100.0 * [dict get $by_layer $layer] / $total}]]
  }
}

set electrical [string trim [exec cat ${name}_electrical.txt]]
puts $summary "electrical violators: [expr {$electrical eq "" ? 0 : [llength [regexp -all -inline -line {VIOLATED} $electrical]]}]"
close $summary
puts [exec cat $report]
