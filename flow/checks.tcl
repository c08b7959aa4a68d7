# ============================================================================
# checks.tcl : stop conditions of the layout steps
# ============================================================================

proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name stands [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults] > 0} {
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] legal"
}

proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open_pins < 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "supplies: $open_pins supply pins are open"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is on the grid"
}

# check_setup prints nothing on a clean design, so any line of the checks
# below is a fault: an unconstrained endpoint, an unclocked register, a loop,
# a clock without its master. The port delays are left to the sign-off
# check of the constraints and are only printed here.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
  }
  check_setup -verbose -no_input_delay -no_output_delay
  puts "constraints: no unconstrained endpoint"
}
