# ============================================================================
# load.tcl : libraries and constraints of a layout step
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_HOOKS)

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
# From the clock tree on, hold is repaired at the fast corner while setup
# stays at the slow one.
if {[info exists ::env(BOTH_CORNERS)] && $::env(BOTH_CORNERS)} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Design
if {[info exists netlist]} {
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
} else {
  read_db $input_db
}

# Constraints
# Behind a built tree the port budgets count from the registers' mean
# clock arrival, which the SDC finds once this is set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
# Every warning while the SDC is read (an object that matches nothing, an
# exception left empty) stops the step, so a stale name cannot slip through.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line -inline {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_messages]
# The fast RVT XOR2 and XNOR2 cells have extra non-unate arcs that the slow
# ones lack; linking the corners passes those by, while the unate arcs stay.
set sdc_warnings [lsearch -all -inline -not -regexp $sdc_warnings {STA-1122\] .*X(N)?OR2x[12]_ASAP7_75t_R A to Y}]
if {[llength $sdc_warnings] > 0} {
  error "constraints: [llength $sdc_warnings] warnings while reading $::env(SDC_FILE)"
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Wires and cells
# LAYER_RC_FILE takes the place of the kit's layer RC, for a build on a later
# kit release.
if {[info exists ::env(LAYER_RC_FILE)] && $::env(LAYER_RC_FILE) ne ""} {
  source $::env(LAYER_RC_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
# The platform's clock wire estimate is far above M5's, where the tree runs.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The netlist has no tracks yet; the floorplan makes them.
if {![info exists netlist]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
