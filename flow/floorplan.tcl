# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan swap
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set netlist  $::env(SYNTH_NETLIST)
source $flow_dir/load.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set margin $::env(CORE_MARGIN)
set core_urx [expr {$margin + $::env(CORE_WIDTH)}]
set core_ury [expr {$margin + $::env(CORE_HEIGHT)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $margin $margin $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros, pins, taps
# ----------------------------------------------------------------------------
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flip-flops and port registers
# ----------------------------------------------------------------------------
source $flow_dir/scan_swap.tcl
source $flow_dir/port_registers.tcl

source $flow_dir/checks.tcl
check_macros
check_supplies

write_db  $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
