# ============================================================================
# eco2.tcl : spare gates rewired, metal-only, on the ECO layout
# ============================================================================

set flow_dir $::env(FLOW_SCRIPTS)
set out_dir  $::env(ECO2_DIR)
set input_db $::env(ECO2_START_DB)
source $flow_dir/load.tcl
source $::env(ECO2_HOOKS)
file mkdir $out_dir/reports

# Kit release 1.1 wires
source $::env(KIT11_LAYER_RC)
set_wire_rc -clock -layer M5
set rules $::env(KIT11_RULES)

set block [ord::get_db_block]

# Names may come with or without the escapes of bus brackets.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco2: no [string tolower $kind] $name"
}

proc timing_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [get_nets -quiet $candidate]
    if {[llength $net] == 1} {
      return $net
    }
  }
  error "eco2: the timer finds no net $name"
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc drivers {net} {
  set count [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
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
# Patch: spare inputs off their tie, new nets, register pins moved
# ----------------------------------------------------------------------------
set patch_lines {}
set handle [open $::env(ECO2_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend patch_lines [regexp -all -inline {\S+} $line]
  }
}
close $handle

# Pins of every net that the patch touches, before it
set pins_before [dict create]
proc touch {net} {
  global pins_before
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    dict set pins_before $name [pin_list $net]
  }
}

# Spares and their tie nets are dont_touch; each is released for its edit
# and held again after it.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    touch $old
    lappend held $old [$old isDoNotTouch]
  }
  touch $net
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

set new_nets {}
set gates {}
set registers {}
set cuts {}
set buffers {}
set patch_loads [dict create]
foreach words $patch_lines {
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0] {
    net {
      set name [lindex $rest 0]
      if {[$block findNet $name] ne "NULL"} {
        error "eco2: new net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set pins_before $name {}
      lappend new_nets $name
    }
    gate {
      lassign $rest name cell
      set inst [find_object Inst $name]
      if {[[$inst getMaster] getName] ne $cell} {
        error "eco2: $name is a [[$inst getMaster] getName], not a $cell"
      }
      if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
        error "eco2: $name is no spare gate"
      }
      dict set gates [$inst getName] $group
    }
    input {
      lassign $rest name pin net_name
      set inst [find_object Inst $name]
      set group [dict get $gates [$inst getName]]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "eco2: $name has no input $pin"
      }
      set tie "spare_${group}_low"
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie} {
        error "eco2: $name/$pin is not on $tie, so the spare is in use"
      }
      if {$net_name ne $tie} {
        connect_pin $iterm [find_object Net $net_name]
        dict set patch_loads $iterm 1
      }
    }
    output {
      lassign $rest name pin net_name
      set inst [find_object Inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
        error "eco2: $name/$pin is no free output"
      }
      connect_pin $iterm [find_object Net $net_name]
    }
    register {
      lassign $rest name pin old_name new_name
      set inst [find_object Inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        error "eco2: $name/$pin is not on $old_name"
      }
      connect_pin $iterm [find_object Net $new_name]
      dict set patch_loads $iterm 1
      lappend registers $inst $pin
    }
    cut {
      lappend cuts [lindex $rest 0]
    }
    buffer {
      set loads [lassign $rest name net_name]
      set inst [find_object Inst $name]
      if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group] ||
          ![string match BUF* [[$inst getMaster] getName]]} {
        error "eco2: $name is no spare buffer"
      }
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {[$input getNet] eq "NULL" || [[$input getNet] getName] ne "spare_${group}_low" || [$output getNet] ne "NULL"} {
        error "eco2: spare buffer $name is in use"
      }
      set net [find_object Net $net_name]
      set buffered_name "eco2_[$inst getName]"
      if {[$block findNet $buffered_name] ne "NULL" || [llength [$net getBTerms]] > 0} {
        error "eco2: $net_name cannot take a buffer"
      }
      set buffered [odb::dbNet_create $block $buffered_name]
      dict set pins_before $buffered_name {}
      lappend new_nets $buffered_name
      set moved {}
      foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $patch_loads $iterm] && ([llength $loads] == 0 || $pin in $loads)} {
          connect_pin $iterm $buffered
          lappend moved $pin
        }
      }
      if {[llength $moved] == 0 || ([llength $loads] > 0 && [llength $moved] != [llength $loads])} {
        error "eco2: $net_name has no such loads of the patch to buffer: $loads"
      }
      connect_pin $input $net
      dict set patch_loads $input 1
      connect_pin $output $buffered
      dict set gates [$inst getName] $group
      lappend buffers [$inst getName]
    }
    default {
      error "eco2: unknown patch line: $words"
    }
  }
}

# Nets whose pins changed: these alone are routed again.
set changed [dict create]
dict for {name pins} $pins_before {
  set net [$block findNet $name]
  if {[pin_list $net] ne $pins} {
    dict set changed $name $net
  }
}
foreach name $new_nets {
  set net [$block findNet $name]
  if {[drivers $net] != 1 || [llength [pin_list $net]] < 2} {
    error "eco2: new net $name has [drivers $net] drivers and [llength [pin_list $net]] pins"
  }
}
foreach name $cuts {
  if {![dict exists $changed [[find_object Net $name] getName]]} {
    error "eco2: cut net $name gains no load"
  }
}
set handle [open $out_dir/reports/eco2_changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
puts "eco2: [dict size $gates] spare gates, [llength $buffers] of them buffers, [llength $new_nets] new nets,\
  [expr {[llength $registers] / 2}] register pins moved, [dict size $changed] nets changed"

# ----------------------------------------------------------------------------
# Route of the changed nets alone
# ----------------------------------------------------------------------------
# The router moves any regular wire that is in its way, so every other net is
# made special for the route: its wires stay as they are and count as fixed
# shapes.
set held {}
set held_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set held_wires [$net getName] [list [$wire length] [$wire getLength] {*}[[$wire getBBox] ll] {*}[[$wire getBBox] ur]]
  }
  $net setSpecial
  lappend held $net
}

# A net that only gains pins keeps its wire and gets a branch; the others
# lose their wires and are routed anew within the ECO's layers. The router
# takes apart any wire above a net's range, so a kept wire's range reaches
# up to its own top layer.
proc wire_top_level {wire} {
  set level 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getType] == $odb::dbShape_TECH_VIA ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

set tech [ord::get_db_tech]
lassign [split $::env(ECO2_ROUTING_LAYERS) -] bottom_layer top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set block_top_level $top_level
set net_ranges [dict create]
set kept_wires {}
dict for {name net} $changed {
  set wire [$net getWire]
  set after [pin_list $net]
  set grown [expr {$wire ne "NULL" && [llength [dict get $pins_before $name]] > 0}]
  foreach pin [dict get $pins_before $name] {
    if {$pin ni $after} {
      set grown 0
    }
  }
  set level $top_level
  if {$grown} {
    set level [expr {max($level, [wire_top_level $wire])}]
    lappend kept_wires $name
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set block_top_level [expr {max($block_top_level, $level)}]
  dict lappend net_ranges "$bottom_layer-[[$tech findRoutingLayer $level] getName]" [timing_net $name]
}
puts "eco2: [llength $held] nets held, [llength $kept_wires] changed nets keep their wires"

set_routing_layers -signal $bottom_layer-[[$tech findRoutingLayer $block_top_level] getName]
dict for {range nets} $net_ranges {
  eco_net_layers $range $nets
}
global_route -verbose
eco_route_nets -output_drc $out_dir/reports/eco2_route_drc.rpt -verbose 1

foreach net $held {
  $net clearSpecial
}
dict for {range nets} $net_ranges {
  eco_net_layers {} $nets
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set faults {}
dict for {name before} $held_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" ||
      [list [$wire length] [$wire getLength] {*}[[$wire getBBox] ll] {*}[[$wire getBBox] ur]] ne $before} {
    lappend faults "held net $name rewired"
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {[llength [pin_list $net]] > 1 && $wire eq "NULL"} {
    lappend faults "changed net $name has no wire"
  }
}
set route_faults [eco_route_faults $out_dir/reports/eco2_drc.rpt]
set antenna_faults [check_antennas -report_file $out_dir/reports/eco2_antenna.rpt]
if {$route_faults > 0} {
  lappend faults "$route_faults routing faults"
}
if {$antenna_faults > 0} {
  lappend faults "$antenna_faults antenna violations"
}
check_placement -verbose

set report [open $out_dir/reports/eco2_route.txt w]
puts $report [format "%-34s %8d" "spare gates used" [dict size $gates]]
puts $report [format "%-34s %8d" "  of which buffers on long nets" [llength $buffers]]
puts $report [format "%-34s %8d" "register pins moved" [expr {[llength $registers] / 2}]]
puts $report [format "%-34s %8d" "new nets" [llength $new_nets]]
puts $report [format "%-34s %8d" "nets routed again" [dict size $changed]]
puts $report [format "%-34s %8d" "nets held" [llength $held]]
puts $report [format "%-34s %8s" "routing layers" $::env(ECO2_ROUTING_LAYERS)]
puts $report [format "%-34s %8d" "changed nets that keep their wires" [llength $kept_wires]]
dict for {range nets} $net_ranges {
  puts $report [format "%-34s %8d" "  nets routed on $range" [llength $nets]]
}
puts $report [format "%-34s %8d" "routing faults" $route_faults]
puts $report [format "%-34s %8d" "antenna violations" $antenna_faults]
puts $report ""
puts $report [format "%-40s %10s  %s" net "wire um" "pins"]
foreach name [lsort [dict keys $changed]] {
  set wire [[dict get $changed $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts $report [format "%-40s %10.1f  %s" $name $length [pin_list [dict get $changed $name]]]
}
close $report
puts [exec cat $out_dir/reports/eco2_route.txt]
if {[llength $faults] > 0} {
  error "eco2: [join [lrange $faults 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Views and extraction
# ----------------------------------------------------------------------------
# The router's patches are lost in extraction, so the views are written first.
write_db      $out_dir/6_eco2.odb
write_def     $out_dir/6_eco2.def
write_verilog $out_dir/6_eco2.v

extract_parasitics -ext_model_file $rules
write_spef $out_dir/6_eco2.spef
read_spef -corner slow $out_dir/6_eco2.spef
read_spef -corner fast $out_dir/6_eco2.spef
set report [open $out_dir/reports/eco2_route.txt a]
puts $report ""
puts $report [timing_line "after ECO2, both corners"]
close $report
