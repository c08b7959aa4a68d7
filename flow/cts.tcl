# ============================================================================
# cts.tcl : clock trees, macro clocks and repair at both corners
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(LAYOUT_DIR)
set input_db $out_dir/3_3_place.odb
source $flow_dir/load.tcl
source $flow_dir/checks.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memories off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off now and hung on the
# register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] memory clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW_PS) -apply_ndr root_only

# ----------------------------------------------------------------------------
# Memories onto the register tree
# ----------------------------------------------------------------------------
# Each memory gets its own buffer, a copy of the leaf buffer nearest to its
# clock pin, on that leaf's input net. The memory then sees the registers'
# latency, and the leaf keeps its load: hung on the leaf net itself, the
# memory's pin slowed the clock edge of its 25 registers to 138 ps.
proc leaf_nets {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [$iterm isInputSignal]} {
        lappend buffers [$iterm getInst]
      } else {
        incr registers
      }
    }
    if {[llength $buffers] == 0 && $registers > 0} {
      lappend leaves $net
    }
    foreach buffer $buffers {
      foreach out [$buffer getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    if {$output == [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no such pin"
}

set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_nets $root_name]
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach net [dict get $leaves $root_name] {
    lassign [[driver_of $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root_name for [[$iterm getInst] getName]"
  }

  set leaf_buffer [driver_of $best]
  set parent [[signal_iterm $leaf_buffer 0] getNet]
  set name [string map {. _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [signal_iterm $buffer 0] connect $parent
  [signal_iterm $buffer 1] connect $net
  $iterm connect $net
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-22s on %-28s beside %s, %6.1f um away" [[$iterm getInst] getName] \
    [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree existed, and most of
# their links crossed from one leaf to another, where the derates on the
# parted clock paths called for hold buffers. They are ordered again along
# the leaves now, before any repair.
source $flow_dir/scan_reorder.tcl

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# The SDC is read again now that the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CTS_TREE_ONLY=1 keeps the tree without repair, for a study of the hold
# paths that the repair would buffer.
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  write_db $out_dir/4_cts_tree.odb
  exit
}

repair_design -case_ports
repair_timing -setup -copy_registers off -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
check_constraints

estimate_parasitics -placement
set step 4_cts
source $flow_dir/reports.tcl
report_clock_skew > $out_dir/reports/4_cts_skew.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  > $out_dir/reports/4_cts_hold_paths.txt

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
