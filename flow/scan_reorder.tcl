# ============================================================================
# scan_reorder.tcl : scan chains ordered by clock tree leaf
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree from each clock port
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates pass the clock on to the nets they
# drive; every other clock pin is a sink of its net.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend children [$out getNet]
      }
    }
  }
  return $children
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops on each leaf net
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
}

# Flop count and summed coordinates under every tree net, found from the
# leaves upward, and the nets of each clock in order from its port
set tree_nets  [dict create]
set tree_child [dict create]
set net_domain [dict create]
foreach clock {clk fe_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $net_domain $net]} {
      continue
    }
    dict set net_domain $net $clock
    dict lappend tree_nets $clock $net
    set children [tree_children $net]
    dict set tree_child $net $children
    lappend pending {*}$children
  }
}

set weight [dict create]
foreach clock {clk fe_clk} {
  foreach net [lreverse [dict get $tree_nets $clock]] {
    set count 0
    set sum_x 0
    if {[dict exists $leaf_flops $net]} {
      foreach inst [dict get $leaf_flops $net] {
        lassign [center_of $inst] x y
        incr count
        incr sum_x $x
      }
    }
    foreach child [dict get $tree_child $net] {
      if {[dict exists $weight $child]} {
        lassign [dict get $weight $child] child_count child_x
        incr count $child_count
        incr sum_x $child_x
      }
    }
    dict set weight $net [list $count $sum_x]
  }
}

# Depth-first order of the leaves, with the subtrees of a net taken from
# west to east by the mean x of their flops. Leaves next to each other in
# this order mostly hang on one parent, so the clock paths of a crossing
# part late and the derates add little.
proc leaf_order {net} {
  upvar #0 leaf_flops leaf_flops tree_child tree_child weight weight
  set order {}
  if {[dict exists $leaf_flops $net]} {
    lappend order $net
  }
  set keyed {}
  foreach child [dict get $tree_child $net] {
    lassign [dict get $weight $child] count sum_x
    if {$count > 0} {
      lappend keyed [list $child [expr {double($sum_x) / $count}]]
    }
  }
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order {*}[leaf_order [lindex $entry 0]]
  }
  return $order
}

set leaf_rank [dict create]
foreach clock {clk fe_clk} {
  set rank 0
  foreach net [leaf_order [[$block findBTerm $clock] getNet]] {
    dict set leaf_rank $net $rank
    incr rank
  }
}

dict for {net members} $leaf_flops {
  if {![dict exists $leaf_rank $net]} {
    error "scan: [[lindex $members 0] getName] has no clock port behind it"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain keeps the flops that the stitch gave it, a band from its
# scan_in pin on the west edge to its scan_out pin on the east edge. Its
# flops are found by tracing the links back through buffers and inverters.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set no_end      $::env(SCAN_NO_END_PATTERN)

proc link_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match "SDFH*" $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set next_flop  [dict create]
set chain_head [dict create]
dict for {net members} $leaf_flops {
  foreach inst $members {
    set source [link_source [[$inst findITerm SI] getNet]]
    lassign $source kind from
    if {$kind eq "flop"} {
      dict set next_flop $from $inst
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $from -> index]} {
      dict set chain_head $index $inst
    } else {
      error "scan: the scan input of [$inst getName] comes from no flop or scan_in pin"
    }
  }
}

# Within a chain the leaves follow the tree order and each leaf's flops run
# from west to east. The leaf lying farthest west opens the chain and the
# one farthest east closes it, so the port links stay as short as before.
proc by_leaf {members} {
  upvar #0 leaf_rank leaf_rank
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst [lindex [center_of $inst] 0]]
  }
  set keyed {}
  dict for {net entries} $groups {
    set sum_x 0
    foreach entry $entries {
      incr sum_x [lindex $entry 1]
    }
    lappend keyed [list $net [dict get $leaf_rank $net] [expr {double($sum_x) / [llength $entries]}]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set west [lindex [lsort -real -index 2 $keyed] 0 0]
  set east [lindex [lsort -real -index 2 $keyed] end 0]
  set nets [list $west]
  foreach entry $keyed {
    if {[lindex $entry 0] ne $west && [lindex $entry 0] ne $east} {
      lappend nets [lindex $entry 0]
    }
  }
  if {$east ne $west} {
    lappend nets $east
  }
  set ordered {}
  foreach net $nets {
    foreach entry [lsort -integer -index 1 [dict get $groups $net]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

set chains [dict create]
set chained 0
for {set index 0} {$index <= $core_chains} {incr index} {
  if {![dict exists $chain_head $index]} {
    error "scan: scan_in\[$index\] drives no scan flop"
  }
  set members {}
  set inst [dict get $chain_head $index]
  while {$inst ne ""} {
    lappend members $inst
    set inst [expr {[dict exists $next_flop $inst] ? [dict get $next_flop $inst] : ""}]
  }
  set clock [dict get $net_domain [[[lindex $members 0] findITerm CLK] getNet]]
  dict set chains $index [list $clock [by_leaf $members]]
  incr chained [llength $members]
}
set flop_count 0
dict for {net members} $leaf_flops {
  incr flop_count [llength $members]
}
if {$chained != $flop_count} {
  error "scan: [expr {$flop_count - $chained}] of $flop_count scan flops lie on no chain"
}

# A chain may not end on a synchronizer's first stage. The last cell that
# is not one takes the end, which stays on the last leaf where it can.
dict for {index chain} $chains {
  lassign $chain clock members
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $no_end [[lindex $members $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $index holds only first stages"
  }
  set tail [lindex $members $last]
  set members [lreplace $members $last $last]
  lappend members $tail
  dict set chains $index [list $clock $members]
}

# ----------------------------------------------------------------------------
# Old links off
# ----------------------------------------------------------------------------
# The port buffers stay: each chain starts on the output of its scan_in
# buffer and ends on the input of its scan_out buffer.
proc port_buffer {net direction} {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set iterm [expr {$direction eq "in" ? [lindex $loads 0] : $driver}]
  if {($direction eq "in" && [llength $loads] != 1) || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && $output == [$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set chain_starts [dict create]
set chain_ends   [dict create]
for {set index 0} {$index <= $core_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer [port_buffer $net in]
  dict set chain_starts $index [expr {$buffer eq "" ? $net : [[signal_pin $buffer 1] getNet]}]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set buffer [port_buffer [$scan_out getNet] out]
  dict set chain_ends $index [expr {$buffer eq "" ? $scan_out : [signal_pin $buffer 0]}]
}

set old_nets {}
dict for {net members} $leaf_flops {
  foreach inst $members {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
dict for {index end} $chain_ends {
  lappend old_nets [[$end getNet] getName]
  $end disconnect
}

# ----------------------------------------------------------------------------
# New links and record
# ----------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set record [open $::env(SCAN_ORDER_FILE) w]
puts $record "\{"
puts $record "  \"cell_names\": \"as in the DEF\","
puts $record "  \"stage_inverts\": true,"
puts $record "  \"chains\": \["

set chain_count [dict size $chains]
set written 0
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  set net [dict get $chain_starts $index]
  set names {}
  set crossings 0
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
    lappend names "\"[string map {\\ \\\\} [$inst getName]]\""
  }
  [dict get $chain_ends $index] connect $net

  set length [llength $members]
  incr written
  puts $record "    \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\","
  puts $record "     \"scan_out\": \"scan_out\[$index\]\", \"length\": $length, \"inversions\": $length,"
  puts $record "     \"cells\": \[[join $names {, }]\]\}[expr {$written < $chain_count ? {,} : {}}]"
  puts "scan: chain $index on $clock, $length flip-flops, $crossings leaf crossings"
}

puts $record "  \]"
puts $record "\}"
close $record

# Buffers that the placement repair put on the old links now drive
# nothing, and go with their nets.
proc remove_dead_cone {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set upstream "NULL"
    if {$driver ne ""} {
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        return
      }
      set upstream [[signal_pin $driver 0] getNet]
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set removed [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead_cone $net
  }
}
puts "scan: [expr {$removed - [llength [$block getInsts]]}] buffers of the old links removed"
