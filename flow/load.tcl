# ============================================================================
# load.tcl : libraries and constraints of a layout step
# ============================================================================

set_thread_count $::env(NUM_CORES)

# Views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# Design
if {[info exists netlist]} {
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
} else {
  read_db $input_db
}

# Constraints
# Every warning while the SDC is read (an object that matches nothing, an
# exception left empty) stops the step, so a stale name cannot slip through.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -line -inline {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  error "constraints: [llength $sdc_warnings] warnings while reading $::env(SDC_FILE)"
}

# Wires and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The netlist has no tracks yet; the floorplan makes them.
if {![info exists netlist]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
