# ============================================================================
# eco.tcl : kit release 1.1 ECO on the frozen routed layout
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(ECO_DIR)
set input_db $::env(FLOW_DIR)/6_final.odb
source $flow_dir/load.tcl
source $flow_dir/checks.tcl
source $::env(ECO_HOOKS)
file mkdir $out_dir/reports

# Kit release 1.1 wires and cells
source $::env(KIT11_LAYER_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(ECO_BANNED_CELLS)
set rules $::env(KIT11_RULES)

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# Timing of both corners on the present wires, extracted with the kit's rules
proc extract_and_read {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc setup_short {} {
  expr {[sta::worst_slack_cmd max] * 1e12 < $::env(ECO_SETUP_MARGIN_PS)}
}

proc hold_short {} {
  expr {[sta::worst_slack_cmd min] * 1e12 < $::env(ECO_HOLD_MARGIN_PS)}
}

proc slew_short {} {
  expr {[sta::max_slew_check_slack] < $::env(ECO_SLEW_MARGIN) / 100.0 * [sta::max_slew_check_limit]}
}

proc open_faults {} {
  expr {[setup_short] + [hold_short] + [sta::max_slew_violation_count] +
        [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Die and core, and every pin in the order of the block's terminals
proc outline {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach box [list [$block getDieArea] [$block getCoreArea]] {
    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $boxes
}

proc pin_boxes {} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $boxes
}

proc timing_line {label} {
  set line [format "%-28s setup %7.1f ps  hold %7.1f ps  slew %d  cap %d  fanout %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $line
  return $line
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------
set frozen [dict create]
set frozen_fill {}
set frozen_macros [dict create]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  if {[[$inst getMaster] isBlock]} {
    dict set frozen_macros [$inst getName] [list {*}$location [$inst getOrient]]
  } elseif {[is_fill $inst]} {
    lappend frozen_fill [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]]
  } elseif {[is_logic $inst]} {
    dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
  }
}
set frozen_outline [outline]
set frozen_pins [pin_boxes]
set logic_count [dict size $frozen]
set change_limit [expr {int(floor($::env(ECO_CHANGE_SHARE) * $logic_count))}]
puts "eco: $logic_count logic instances, at most $change_limit added, removed or moved"

# ----------------------------------------------------------------------------
# Banned cells, swapped to allowed equivalents
# ----------------------------------------------------------------------------
# SLVT flip-flops, latches and clock gates take LVT, the flops' own flavor;
# inverters below x1 take INVx1 and the HB delay cells BUFx2, both of their
# own flavor. Hold repair below restores any delay that a swap takes away.
set banned_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set banned 0
  foreach pattern $::env(ECO_BANNED_CELLS) {
    if {[string match $pattern $master]} {
      set banned 1
    }
  }
  if {!$banned} {
    continue
  }
  if {[regexp {^(INVxp33|INVxp67)_(ASAP7_75t_\w+)$} $master -> kind suffix]} {
    set allowed INVx1_$suffix
  } elseif {[regexp {^HB[1-4]xp67_(ASAP7_75t_\w+)$} $master -> suffix]} {
    set allowed BUFx2_$suffix
  } elseif {[regexp {^(\w+)_ASAP7_75t_SL$} $master -> kind]} {
    set allowed ${kind}_ASAP7_75t_L
  } else {
    error "eco: no allowed equivalent of $master"
  }
  replace_cell [$inst getName] $allowed
  incr banned_swaps
}
puts "eco: $banned_swaps banned cells swapped"

# ----------------------------------------------------------------------------
# Repair in place: sizes and flavors of the same footprint
# ----------------------------------------------------------------------------
extract_and_read $rules $out_dir/eco_start.spef
set timing_lines [list [timing_line "frozen, kit 1.1"]]

# Timing repair runs only where slack is short of the margins, and
# leaves the other endpoints as they are.
repair_design -match_cell_footprint -slew_margin $::env(ECO_SLEW_MARGIN)
if {[setup_short]} {
  eco_repair_timing -setup -match_cell_footprint -setup_margin $::env(ECO_SETUP_MARGIN_PS)
}
if {[hold_short]} {
  eco_repair_timing -hold -match_cell_footprint -hold_margin $::env(ECO_HOLD_MARGIN_PS)
}
lappend timing_lines [timing_line "after in-place repair"]

# A flavor swap keeps the outline and the pins; any other new master needs a
# legal place and new wires, even where timing is met.
proc reshaped_cells {frozen} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      regsub {_ASAP7_75t_(L|R|SL)$} [lindex [dict get $frozen $name] 0] {} old_kind
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} new_kind
      if {$old_kind ne $new_kind} {
        lappend found $inst
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Repair with new cells, within the change budget
# ----------------------------------------------------------------------------
set placed_again 0
if {[open_faults] > 0 || [slew_short] || [llength [reshaped_cells $frozen]] > 0} {
  set placed_again 1
  remove_fillers
  global_route -start_incremental

  # Sizes stay within each cell's footprint here too: a wider cell would need
  # a new place, and no start cell may move, so new buffers in free sites
  # are the only change beyond the swaps.
  # The frozen flow holds the port nets. Here they are freed, so that a port
  # whose wire to its buffer breaks the slew limit under the new capacitance
  # gets a buffer of its own; each port still meets exactly one buffer.
  set port_nets {}
  foreach port [get_ports -filter "direction == input || direction == output"] {
    if {[get_name $port] ni {clk fe_clk}} {
      lappend port_nets [get_nets -of_objects $port]
    }
  }
  unset_dont_touch $port_nets
  repair_design -match_cell_footprint -slew_margin $::env(ECO_SLEW_MARGIN)
  set_dont_touch $port_nets
  if {[setup_short]} {
    eco_repair_timing -setup -match_cell_footprint -setup_margin $::env(ECO_SETUP_MARGIN_PS)
  }
  if {[hold_short]} {
    eco_repair_timing -hold -match_cell_footprint -hold_margin $::env(ECO_HOLD_MARGIN_PS)
  }
  lappend timing_lines [timing_line "after repair with new cells"]

  # Unchanged cells are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] &&
        [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName] &&
        ![$inst isFixed]} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------------
# Changes against the frozen layout
# ----------------------------------------------------------------------------
set swapped 0
set resized 0
set added {}
set moved {}
set kept [dict create]
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    lappend added $inst
    continue
  }
  dict set kept $name 1
  lassign [dict get $frozen $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $inst
  } elseif {$master ne [[$inst getMaster] getName]} {
    incr swapped
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      incr resized
    }
  }
}
set removed [expr {$logic_count - [dict size $kept]}]
set changes [expr {[llength $added] + $removed + [llength $moved]}]

set report [open $out_dir/reports/eco_changes.txt w]
puts $report [format "%-34s %8d" "logic instances, frozen" $logic_count]
puts $report [format "%-34s %8d" "banned cells swapped" $banned_swaps]
puts $report [format "%-34s %8d" "cells swapped in place" $swapped]
puts $report [format "%-34s %8d" "  of which to another size" $resized]
puts $report [format "%-34s %8d" "cells added" [llength $added]]
puts $report [format "%-34s %8d" "cells removed" $removed]
puts $report [format "%-34s %8d" "cells moved" [llength $moved]]
puts $report [format "%-34s %8d of %d" "added, removed and moved" $changes $change_limit]
foreach line $timing_lines {
  puts $report $line
}
close $report
puts [exec cat $out_dir/reports/eco_changes.txt]
if {$changes > $change_limit} {
  error "eco: $changes cells added, removed or moved, over the budget of $change_limit"
}

# ----------------------------------------------------------------------------
# Incremental route of the touched nets, and fill
# ----------------------------------------------------------------------------
if {$placed_again} {
  # Nets of new, moved and resized cells lose their wires and are routed
  # again from new guides.
  set rebuilt [concat $added $moved [reshaped_cells $frozen]]
  set touched [dict create]
  foreach inst $rebuilt {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -verbose 1

  # Frozen fill goes back where no cell now stands; the rest of the gaps
  # take new fill.
  set changed_boxes [dict create]
  foreach inst $rebuilt {
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach entry $frozen_fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $changed_boxes $y]} {
      foreach span [dict get $changed_boxes $y] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
          set free 0
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "eco: $restored of [llength $frozen_fill] frozen fill cells restored"
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
}
global_connect

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies
check_constraints

set faults {}
if {[outline] ne $frozen_outline} {
  lappend faults "die or core area changed"
}
if {[pin_boxes] ne $frozen_pins} {
  lappend faults "pins or pin order changed"
}
dict for {name place} $frozen_macros {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend faults "macro $name moved"
  }
}
if {[llength $faults] > 0} {
  error "eco: [join $faults {, }]"
}

# The router's patches are lost in extraction, so the views are written first.
write_db      $out_dir/6_eco.odb
write_def     $out_dir/6_eco.def
write_verilog $out_dir/6_eco.v

extract_and_read $rules $out_dir/6_eco.spef
set report [open $out_dir/reports/eco_changes.txt a]
puts $report [timing_line "after ECO"]
close $report
