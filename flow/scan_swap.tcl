# ============================================================================
# scan_swap.tcl : functional flip-flops to scan flip-flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same size and flavor under the same
# name, with SE on scan_en. SI stays open until the chains are stitched
# after placement. The reset synchronizers' DFFASRHQN cells have no scan
# twin and stay.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavor]} {
    set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${flavor}"]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin of $master"
    }

    # The twin has two more pins, so the cell is made anew.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  } elseif {[string match "DFF*" $master]} {
    lappend kept "[$inst getName] $master"
  }
}

global_connect

puts "scan: $swapped flip-flops swapped"
puts "scan: [llength $kept] flip-flops without a scan twin"
foreach line $kept {
  puts "  $line"
}
