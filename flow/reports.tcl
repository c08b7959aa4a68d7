# ============================================================================
# reports.tcl : timing, area and scan reports of a step
# ============================================================================

set report_dir $out_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing at SS with the constraints' derates
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/${step}_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/${step}_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${step}_electrical.txt

# Worst endpoints with the cells on their path, and the logic cells among
# them (buffers and inverters left out); every failing endpoint, or the
# twenty worst where none fails
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set failing [llength $ends]
if {$failing == 0} {
  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
}
set rows {}
foreach path_end $ends {
  set cells -1
  set logic -1
  foreach pin [[$path_end path] pins] {
    if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    incr cells
    if {![regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr logic
    }
  }
  lappend rows [list [expr {[$path_end slack] * 1e12}] $cells $logic \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
set rows [lsort -real -index 0 $rows]

set worst [open $report_dir/${step}_worst.tsv w]
puts $worst "slack_ps\tcells\tlogic\tstart\tend"
foreach row $rows {
  puts $worst [format "%.1f\t%d\t%d\t%s\t%s" {*}$row]
}
close $worst

# The worst path of each unit where paths start, ports counted as one
set by_unit [dict create]
foreach row $rows {
  set start [lindex $row 3]
  set unit [expr {[string match "*/*" $start] ? [lindex [split $start .] 0] : "ports"}]
  if {![dict exists $by_unit $unit]} {
    dict set by_unit $unit [list 0 $row]
  }
  dict set by_unit $unit [lreplace [dict get $by_unit $unit] 0 0 [expr {[lindex [dict get $by_unit $unit] 0] + 1}]]
}
set units [open $report_dir/${step}_worst_by_unit.tsv w]
puts $units "unit\tfailing\tslack_ps\tcells\tlogic\tstart\tend"
dict for {unit entry} $by_unit {
  lassign $entry count row
  puts $units [format "%s\t%d\t%.1f\t%d\t%d\t%s\t%s" $unit [expr {$failing ? $count : 0}] {*}$row]
}
close $units

# ----------------------------------------------------------------------------
# Area and utilization
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area [dict create macro 0.0 tap 0.0 cell 0.0]
set count [dict create macro 0 tap 0 cell 0]
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  } else {
    set kind cell
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  dict incr count $kind
}
set used [expr {[dict get $area macro] + [dict get $area tap] + [dict get $area cell]}]

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
set enable_net  [[$block findBTerm scan_en] getNet]
set enable_sinks 0
set enable_fanout 0
set enable_buffers 0
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^BUF|^INV} [[$inst getMaster] getName]]} {
      incr enable_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    } else {
      incr enable_sinks
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $report_dir/${step}_summary.txt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS (SS)" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-28s %10.1f ps" "setup TNS (SS)" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "%-28s %10d" "failing endpoints" $failing]
puts $summary [format "%-28s %10.1f ps" "hold WNS" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "%-28s %10.1f ps" "hold TNS" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
set target $::env(SETUP_TARGET_PS)
puts $summary [format "%-28s %10.1f ps, %s" "placement target" $target \
  [expr {[sta::worst_slack_cmd max] * 1e12 >= $target ? "met" : "missed"}]]
puts $summary [format "%-28s %10d" "standard cells" [dict get $count cell]]
puts $summary [format "%-28s %10d" "taps" [dict get $count tap]]
puts $summary [format "%-28s %10d" "macros" [dict get $count macro]]
puts $summary [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / [dict get $count cell]}]]
puts $summary [format "%-28s %10.1f um2" "standard-cell area" [dict get $area cell]]
puts $summary [format "%-28s %10.1f um2" "tap area" [dict get $area tap]]
puts $summary [format "%-28s %10.1f um2" "macro area" [dict get $area macro]]
puts $summary [format "%-28s %10.1f um2" "core area" $core_area]
puts $summary [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
puts $summary [format "%-28s %10d" "scan_en sinks" $enable_sinks]
puts $summary [format "%-28s %10d" "scan_en buffers" $enable_buffers]
puts $summary [format "%-28s %10d" "scan_en largest fanout" $enable_fanout]
close $summary
puts [exec cat $report_dir/${step}_summary.txt]
