# ============================================================================
# spares.tcl : spare gates for later metal changes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

set spare_masters {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
}

# The groups stand on a grid over the strip south of the memory wall.
set wall_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set wall_bottom [expr {min($wall_bottom, [[$inst getBBox] yMin])}]
  }
}
set columns [expr {$::env(SPARE_GROUPS) / 3}]
set rows 3
set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {($wall_bottom - [$core yMin]) / $rows}]

set group 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $step_y}]

    set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_LO_CELL)] "spare_${group}_tie"]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set offset 0
    set cell 0
    foreach name $spare_masters {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master "spare_${group}_${cell}"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      set offset [expr {$offset + [$master getWidth] + 2 * [[$tie getMaster] getWidth]}]
      $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr cell
    }
    $low setDoNotTouch 1
    incr group
  }
}
global_connect
puts "spares: $group groups of [llength $spare_masters] gates"
