# ============================================================================
# eco3.tcl : revision B's mends on the functional ECO layout
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(ECO3_DIR)
set input_db $::env(ECO3_START_DB)
source $flow_dir/load.tcl
source $flow_dir/checks.tcl
source $::env(ECO_HOOKS)
source $::env(ECO2_HOOKS)
source $::env(ECO3_HOOKS)
file mkdir $out_dir/reports

# Kit release 1.1 wires and cells
source $::env(KIT11_LAYER_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(ECO_BANNED_CELLS)
set rules $::env(KIT11_RULES)

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc timing_line {label} {
  set line [format "%-28s setup %7.1f ps  hold %7.1f ps  slew %d  cap %d  fanout %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts $line
  return $line
}

proc find_named {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    error "eco3: no [string tolower $kind] $name"
  }
  return $object
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_cells [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
set start_die  [[$block getDieArea] ll]
set start_pins [lmap bterm [$block getBTerms] {list [$bterm getName] {*}[[$bterm getBBox] ll] {*}[[$bterm getBBox] ur]}]

set timing_lines {}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch: new nets and cells, pins moved
# ----------------------------------------------------------------------------
set added {}
set touched [dict create]
set handle [open $::env(ECO3_PATCH)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words kind first second third
  switch -- $kind {
    net {
      odb::dbNet_create $block $first
    }
    cell {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        error "eco3: no master $second"
      }
      set inst [odb::dbInst_create $block $master $first]
      $inst setLocation {*}[[find_named Inst $third] getLocation]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    spare {
      set inst [find_named Inst $first]
      if {[[$inst getMaster] getName] ne $second} {
        error "eco3: $first is a [[$inst getMaster] getName], not a $second"
      }
    }
    connect {
      set inst [find_named Inst $first]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        error "eco3: $first has no pin $second"
      }
      set net [find_named Net $third]
      set old [$iterm getNet]

      # Spares and their tie nets are dont_touch; each is released for its
      # edit and held again after it.
      set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
      if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
      }
      foreach {object flag} $held {
        $object setDoNotTouch 0
      }
      if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] $net
      foreach {object flag} $held {
        $object setDoNotTouch $flag
      }
    }
    default {
      error "eco3: unknown patch line: $line"
    }
  }
}
close $handle
global_connect
puts "eco3: [llength $added] cells added, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the other cells on its nets,
# three rounds so that chains of new cells settle, then is legalized with
# every start cell locked. A buffer that shields a start net from its new
# loads stays beside the net's driver.
proc pull_new_cells {cells} {
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  foreach inst $cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lappend xs [lindex [$other_inst getLocation] 0]
          lappend ys [lindex [$other_inst getLocation] 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

# A start cell that a repair step moved goes back to its place first.
proc legalize_new_cells {start_cells} {
  set locked {}
  set returned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst isFixed]} {
      continue
    }
    lassign [dict get $start_cells $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  puts "eco3: $returned start cells put back in place"
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

set pulled {}
foreach inst $added {
  if {![string match eco3_tap_* [$inst getName]]} {
    lappend pulled $inst
  }
}
foreach round {1 2 3} {
  pull_new_cells $pulled
}
legalize_new_cells $start_cells

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------
proc new_cells {start_cells} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_fill $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc route_touched {touched start_cells} {
  foreach inst [new_cells $start_cells] {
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
  puts "eco3: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO3_DIR)/reports/eco3_route_drc.rpt -verbose 1
  return [dict size $touched]
}

proc extract_and_read {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set rerouted [route_touched $touched $start_cells]
extract_and_read $rules $out_dir/eco3_patched.spef
lappend timing_lines [timing_line "patched and routed"]
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/reports/eco3_patched_ends.txt
report_checks -path_delay max -fields {slew cap fanout} > $out_dir/reports/eco3_patched_worst.txt

# ----------------------------------------------------------------------------
# Repair with new cells alone
# ----------------------------------------------------------------------------
# Start cells may only take another flavor or size of their own footprint,
# and no start cell moves, goes or is rebuilt into other logic.
proc open_faults {} {
  expr {[sta::worst_slack_cmd max] * 1e12 < $::env(ECO3_SETUP_MARGIN_PS) ||
        [sta::worst_slack_cmd min] * 1e12 < $::env(ECO_HOLD_MARGIN_PS) ||
        [sta::max_slew_check_slack] < $::env(ECO_SLEW_MARGIN) / 100.0 * [sta::max_slew_check_limit] ||
        [sta::max_capacitance_violation_count] > 0}
}

# Every start cell is held as it is for the repair, so that the repair
# sizes, buffers and moves new cells alone.
proc hold_start_cells {start_cells flag} {
  global start_holds
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    if {$flag} {
      dict set start_holds $name [$inst isDoNotTouch]
      $inst setDoNotTouch 1
    } else {
      $inst setDoNotTouch [dict get $start_holds $name]
    }
  }
}

# Each round repairs on extracted wires, places and routes what it changed
# and extracts again; rounds end once nothing is open or a round gains
# under a picosecond.
set round 0
set last_slack [sta::worst_slack_cmd max]
while {[open_faults] && $round < $::env(ECO3_REPAIR_ROUNDS)} {
  incr round
  global_route -start_incremental
  hold_start_cells $start_cells 1
  eco3_repair $::env(ECO3_SETUP_MARGIN_PS) $::env(ECO_HOLD_MARGIN_PS) $::env(ECO_SLEW_MARGIN)
  hold_start_cells $start_cells 0
  lappend timing_lines [timing_line "round $round, repaired"]
  legalize_new_cells $start_cells
  set rerouted [route_touched [dict create] $start_cells]
  extract_and_read $rules $out_dir/eco3_repaired.spef
  lappend timing_lines [timing_line "round $round, routed"]
  set slack [sta::worst_slack_cmd max]
  if {$slack - $last_slack < 1e-12} {
    break
  }
  set last_slack $slack
}

# ----------------------------------------------------------------------------
# Changes against the start
# ----------------------------------------------------------------------------
set moved {}
set removed 0
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
set new_cells [new_cells $start_cells]
if {$removed > 0 || [llength $moved] > 0} {
  error "eco3: $removed start cells removed and [llength $moved] moved ([lrange $moved 0 4])"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Start fill goes back where no new cell stands; the gaps take new fill.
set new_spans [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $start_fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $new_spans $y]} {
    foreach span [dict get $new_spans $y] {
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
filler_placement -prefix ECO3_FILLER_ $::env(FILL_CELLS)
global_connect
puts "eco3: $restored of [llength $start_fill] start fill cells restored"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies
check_constraints

set faults {}
if {[[$block getDieArea] ll] ne $start_die} {
  lappend faults "die area changed"
}
if {[lmap bterm [$block getBTerms] {list [$bterm getName] {*}[[$bterm getBBox] ll] {*}[[$bterm getBBox] ur]}] ne $start_pins} {
  lappend faults "pins or pin order changed"
}
set route_faults [eco_route_faults $out_dir/reports/eco3_drc.rpt]
if {$route_faults > 0} {
  lappend faults "$route_faults routing faults"
}
set antenna_faults [check_antennas -report_file $out_dir/reports/eco3_antenna.rpt]
if {$antenna_faults > 0} {
  lappend faults "$antenna_faults antenna violations"
}

set masters [dict create]
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
}
set report [open $out_dir/reports/eco3_changes.txt w]
puts $report [format "%-34s %8d" "start logic and fill cells" [dict size $start_cells]]
puts $report [format "%-34s %8d" "cells added" [llength $new_cells]]
puts $report [format "%-34s %8d" "  of them from the patch" [llength $added]]
puts $report [format "%-34s %8d" "cells removed" $removed]
puts $report [format "%-34s %8d" "cells moved" [llength $moved]]
puts $report [format "%-34s %8d" "nets routed again, last round" $rerouted]
puts $report [format "%-34s %8d" "routing faults" $route_faults]
puts $report [format "%-34s %8d" "antenna violations" $antenna_faults]
foreach line $timing_lines {
  puts $report $line
}
puts $report ""
dict for {master count} $masters {
  puts $report [format "  %-32s %8d" $master $count]
}
close $report
puts [exec cat $out_dir/reports/eco3_changes.txt]
if {[llength $faults] > 0} {
  error "eco3: [join $faults {, }]"
}

# ----------------------------------------------------------------------------
# Views and extraction
# ----------------------------------------------------------------------------
# The router's patches are lost in extraction, so the views are written first.
write_db      $out_dir/6_eco3.odb
write_def     $out_dir/6_eco3.def
write_verilog $out_dir/6_eco3.v

extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_eco3.spef
read_spef -corner slow $out_dir/6_eco3.spef
read_spef -corner fast $out_dir/6_eco3.spef
set report [open $out_dir/reports/eco3_changes.txt a]
puts $report ""
puts $report [timing_line "after ECO3, both corners"]
close $report
