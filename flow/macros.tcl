# ============================================================================
# macros.tcl : memory wall along the north edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Macro origins sit on the placement sites in x, and in y on 2.16 um, where
# rows (0.27 um) and the M4 tracks of the macro pins (0.048 um) meet.
set y_grid 2.16

proc macro_of {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "macros: no macro inside $wrapper"
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Wall, west to east
# ----------------------------------------------------------------------------
# Mirrored (MY) macros have their pins on the east edge, so a pair [MY][R0]
# faces a shared channel, and a pair [R0][MY] stands back to back.
set wall {}
foreach entry $::env(MACRO_WALL) {
  lassign [split $entry :] wrapper orient
  lappend wall [list [macro_of $wrapper] $orient]
}

set wall_width 0.0
set previous ""
foreach item $wall {
  lassign $item inst orient
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$previous eq "MY" && $orient eq "R0"} {
    set wall_width [expr {$wall_width + $::env(MACRO_CHANNEL)}]
  } elseif {$previous eq "R0" && $orient eq "MY"} {
    set wall_width [expr {$wall_width + $::env(MACRO_BACK_GAP)}]
  } elseif {$previous ne ""} {
    error "macros: $previous next to $orient faces no channel and no back"
  }
  set wall_width [expr {$wall_width + $width}]
  set previous $orient
}

set x [expr {$core_urx - $::env(MACRO_EAST_AREA) - $wall_width}]
set previous ""
set back_gaps {}
set channels {}
foreach item $wall {
  lassign $item inst orient
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  if {$previous eq "MY" && $orient eq "R0"} {
    set channel_start $x
    set x [expr {$x + $::env(MACRO_CHANNEL)}]
  } elseif {$previous eq "R0" && $orient eq "MY"} {
    set gap_start $x
    set x [expr {$x + $::env(MACRO_BACK_GAP)}]
  }
  set x [snap $x $core_llx $site_width]
  set y [expr {floor(($core_ury - $height) / $y_grid) * $y_grid}]
  if {$previous eq "R0" && $orient eq "MY"} {
    lappend back_gaps [list $gap_start $y $x [expr {$y + $height}]]
  }
  if {$previous eq "MY" && $orient eq "R0"} {
    lappend channels [list $channel_start [expr {$y + $::env(MACRO_CHANNEL_MOUTH)}] $x $core_ury]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  set previous $orient
}

# ----------------------------------------------------------------------------
# Code memory at the north-west corner
# ----------------------------------------------------------------------------
lassign [split $::env(MACRO_CODE) :] wrapper orient
set inst   [macro_of $wrapper]
set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
set y      [expr {floor(($core_ury - $height) / $y_grid) * $y_grid}]
place_macro -macro_name [$inst getName] -location [list $core_llx $y] -orientation $orient -exact
$inst setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The gap between two backs is narrower than a cell row with its taps, so it
# is closed to placement.
foreach gap $back_gaps {
  create_blockage -region $gap
}

# A channel carries the pins of the two memories that face it, over a
# thousand nets, so global placement fills only its mouth. Filled to the
# top, the channels overflowed in global routing by up to 55%. The blockage
# is soft, because the taps of the channel rows lie under it.
foreach channel $channels {
  create_blockage -region $channel -soft
}
