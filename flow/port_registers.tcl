# ============================================================================
# port_registers.tcl : port registers held next to their pins
# ============================================================================

# Every data port is registered, and its register must stand beside the pin
# to meet the port budget. The placer would pull a register towards its far
# readers, so each edge's port registers get a region along that edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers whose D an input reaches through buffers and inverters alone
proc input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[input_registers [$out getNet]]
        }
      }
    }
  }
  return $found
}

# The register that drives an output through buffers and inverters alone
proc output_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [output_register [$in getNet]]
        }
      }
    }
  }
  return ""
}

set width [expr {int($::env(PORT_REGION_WIDTH) * $dbu)}]
foreach edge {WEST EAST} {
  set members {}
  foreach port [get_ports $::env(${edge}_PINS)] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] eq "CLOCK"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend members {*}[input_registers $net]
    } else {
      set register [output_register $net]
      if {$register ne ""} {
        lappend members $register
      }
    }
  }
  set members [lsort -unique $members]
  if {[llength $members] == 0} {
    continue
  }

  set region [odb::dbRegion_create $block [string tolower $edge]_port_registers]
  $region setRegionType INCLUSIVE
  if {$edge eq "WEST"} {
    odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]
  } else {
    odb::dbBox_create $region [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts "port registers: [llength $members] on the [string tolower $edge] edge"
}
