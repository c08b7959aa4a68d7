# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops by domain
# ----------------------------------------------------------------------------
set core_flops {}
set fe_flops   {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [center_of $inst] x y
  switch -- $port {
    clk     { lappend core_flops [list $inst $x $y] }
    fe_clk  { lappend fe_flops   [list $inst $x $y] }
    default { error "scan: [$inst getName] has no clock port behind it" }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The clk flip-flops are cut into horizontal bands of equal count, one for
# each chain, and each band is walked west to east, since every chain enters
# on the west edge and leaves on the east edge. Bands go to the chains in
# the order of their scan_in pins from south to north.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set fe_chain    $::env(SCAN_FE_CHAIN)
set no_end      $::env(SCAN_NO_END_PATTERN)

set input_order {}
for {set index 0} {$index < $core_chains} {incr index} {
  set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend input_order [list $index [$pin yMin]]
}
set input_order [lsort -integer -index 1 $input_order]

set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
set base  [expr {$total / $core_chains}]
set extra [expr {$total % $core_chains}]

set chains [dict create]
set start 0
for {set band 0} {$band < $core_chains} {incr band} {
  set size [expr {$base + ($band < $extra ? 1 : 0)}]
  set members [lrange $core_flops $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]
  set index [lindex $input_order $band 0]
  dict set chains $index [list clk [lsort -integer -index 1 $members]]
}
dict set chains $fe_chain [list fe_clk [lsort -integer -index 1 $fe_flops]]

# A chain may not end on a synchronizer's first stage: the last cell that
# is not one takes the end.
dict for {index chain} $chains {
  lassign $chain clock members
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $no_end [[lindex $members $last 0] getName]]} {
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
# Stitch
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

# Ties and buffers that drove a net which is now read by nothing go.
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
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set upstream [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set record [open $::env(SCAN_CHAINS_FILE) w]
puts $record "\{"
puts $record "  \"cell_names\": \"as in the DEF\","
puts $record "  \"stage_inverts\": true,"
puts $record "  \"chains\": \["

set chain_count [dict size $chains]
set written 0
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  set names {}
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    lappend names "\"[string map {\\ \\\\} [$inst getName]]\""
  }

  # The RTL ties scan_out low; the chain's last output replaces the tie and
  # the buffers behind it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_cone $tie_net

  set length [llength $members]
  incr written
  puts $record "    \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\","
  puts $record "     \"scan_out\": \"scan_out\[$index\]\", \"length\": $length, \"inversions\": $length,"
  puts $record "     \"cells\": \[[join $names {, }]\]\}[expr {$written < $chain_count ? {,} : {}}]"
  puts "scan: chain $index on $clock, $length flip-flops"
}

puts $record "  \]"
puts $record "\}"
close $record
