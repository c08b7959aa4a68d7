# ============================================================================
# handoff_load.tcl : one corner's views and a routed database
# ============================================================================

set_thread_count $::env(NUM_CORES)

set handoff_source $::env(HANDOFF_SOURCE)
set handoff_dir    $::env(HANDOFF_DIR)
set handoff_corner $::env(HANDOFF_CORNER)
set design         $::env(DESIGN_NAME)

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}

# One corner a session. With two loaded, the fast corner's views would take
# the slow corner's clock-to-output and hide hold misses at the top.
set corner_libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
foreach lib $::env([dict get $corner_libraries $handoff_corner]) {
  read_liberty $lib
}

read_db $handoff_source/$::env(HANDOFF_STAGE).odb

# Constraints behind the built tree, stopping on any warning as the flow does
proc read_handoff_sdc {sdc} {
  set ::clock_tree_built 1
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set warnings [regexp -all -line -inline {^.*(?:WARNING|Warning|ERROR|Error).*$} $messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings while reading $sdc"
  }
  set_propagated_clock [all_clocks]
}
