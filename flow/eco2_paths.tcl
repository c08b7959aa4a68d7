# ============================================================================
# eco2_paths.tcl : paths through the patched gates, one mode and corner
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set input_db $::env(TIMING_DB)
source $flow_dir/load.tcl
source $::env(KIT11_LAYER_RC)
set_wire_rc -clock -layer M5
read_spef $::env(TIMING_SPEF)

set report $::env(TIMING_REPORT)
set label  $::env(TIMING_LABEL)
file mkdir [file dirname $report]

# Patched gates and moved register pins
set gates {}
set endpoints {}
set handle [open $::env(ECO2_PATCH)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate - buffer { lappend gates [lindex $words 1] }
    register { lappend endpoints "[lindex $words 1]/[lindex $words 2]" }
  }
}
close $handle
set handle [open $::env(ECO2_CHANGED_NETS)]
set changed_nets [regexp -all -inline {\S+} [read $handle]]
close $handle

proc slack_ps {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]
}

# ----------------------------------------------------------------------------
# Worst slack into each moved pin, through each gate that reaches it
# ----------------------------------------------------------------------------
# A moved pin that is no register input is timed at the ends it leads to.
proc end_options {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    return [list -to $pin]
  }
  return [list -through $pin]
}

set summary [open $report w]
puts $summary "== $label"
puts $summary [format "%-44s %-14s %10s %10s" "moved pin" through "setup ps" "hold ps"]
set worst_setup ""
set worst_hold ""
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  foreach through [concat [list ""] $gates] {
    set options {}
    if {$through ne ""} {
      lappend options -through [get_pins -of_objects [get_cells $through] -filter "direction == output"]
    }
    lappend options {*}[end_options $pin] -group_path_count 1 -endpoint_path_count 1
    set setup [slack_ps [find_timing_paths -path_delay max {*}$options]]
    set hold  [slack_ps [find_timing_paths -path_delay min {*}$options]]
    if {$through ne "" && $setup eq "-" && $hold eq "-"} {
      continue
    }
    puts $summary [format "%-44s %-14s %10s %10s" $endpoint [expr {$through eq "" ? "any" : $through}] $setup $hold]
    if {$through eq ""} {
      if {$setup ne "-" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
      }
      if {$hold ne "-" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Limits on the changed nets, and over the whole block
# ----------------------------------------------------------------------------
utl::redirectStringBegin
foreach net $changed_nets {
  report_check_types -max_slew -max_capacitance -max_fanout -net $net -digits 1
}
set limits [utl::redirectStringEnd]
set net_violations [regexp -all -line {VIOLATED} $limits]
puts $summary [format "changed   %-12s setup %8s ps  hold %8s ps  limits violated on changed nets %d" \
  $label $worst_setup $worst_hold $net_violations]
puts $summary [format "block     %-12s slew %d  cap %d  fanout %d" $label \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts $summary ""

# Paths in full
foreach endpoint $endpoints {
  foreach check {max min} {
    utl::redirectStringBegin
    report_checks {*}[end_options [get_pins $endpoint]] -path_delay $check -fields {slew cap fanout} \
      -format full_clock_expanded -digits 1
    puts $summary [utl::redirectStringEnd]
  }
}
puts $summary $limits
close $summary
puts [exec head -n 12 $report]
