# usage: openroad -no_init -exit scripts/check_floorplan.tcl; FLOORPLAN_DB and PLACED_DB name other databases,
# HANDOFF_LEF an abstract to check against the keep-out, and START_DB an ECO revision's start layout
set root [file normalize [file dirname [info script]]/..]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$root/build/flow/floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$root/build/flow/place.odb"}]
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} { incr failures }
}

set inputs [list $floorplan_db $placed_db $root/flow/place.tcl]
if {[info exists ::env(START_DB)]} { lappend inputs $::env(START_DB) }
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# utilization and outline at the floorplan
set block [open_block $floorplan_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100 * $area / ($width * $height)}]
result utilization [expr {abs($utilization - 46) <= 0.5}] [format "%.2f%% of the core at the floorplan, target 46%%" $utilization]
set ratio [expr {$height / $width}]
result outline [expr {abs($ratio - 1.3) <= 0.01}] [format "core %.2f x %.2f um, height to width %.3f, target 1.3" $width $height $ratio]

# the placed design
set block [open_block $placed_db]
set tech [[$block getDb] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {300 * $dbu}]

proc overlaps_keepout {box} {
  global keepout
  return [expr {[$box xMin] < $keepout && [$box yMin] < $keepout && [$box xMax] > 0 && [$box yMax] > 0}]
}

# a routed wire, read shape by shape as drawn: each segment with its width and end
# extensions and each via with its enclosures (a net that runs round the corner would
# overlap by its bounding box alone); a shape that reaches into the keep-out by any
# amount is an intruder, and one that only abuts its edge is not
proc wire_in_keepout {wire} {
  if {$wire eq "NULL"} { return 0 }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[overlaps_keepout [$path_shape cget -shape]]} { return 1 }
    }
  }
  return 0
}

# keep-out: no cell, row or wire; a placement blockage and an obstruction on every layer
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
  if {[overlaps_keepout [$row getBBox]]} { lappend intruders [$row getName] }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps_keepout $box]} { lappend intruders "[$net getName] supply wire" }
    }
  }
  if {[wire_in_keepout [$net getWire]]} { lappend intruders "[$net getName] wire" }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} { set covered 1 }
}
if {!$covered} { lappend intruders "no placement blockage" }
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach layer $layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $keepout && [$box yMax] >= $keepout} { set covered 1 }
  }
  if {!$covered} { lappend intruders "no obstruction on $layer" }
}
result keep-out [expr {[llength $intruders] == 0}] "300 x 300 um at the south-west corner: [expr {[llength $intruders] ? [join [lrange $intruders 0 4] {, }] : {clear}}]"

# memories: inside the core, columns and orientations of the plan
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} { lappend strips $inst }
}
set wrong {}
set spine_left [$core xMax]
set spine_right [$core xMin]
foreach inst $strips {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name not fixed" }
  if {[regexp {u_eb([01])\.} $name -> channel]} {
    set side [expr {$channel ? "right" : "left"}]
    set orient R0
  } elseif {[regexp {lane\[?([0-3])\]?\..*u_(coef_i|coef_q|data)\.} $name -> lane role]} {
    set side [expr {$lane < 2 ? "left" : "right"}]
    set upper [expr {$lane % 2}]
    set orient [dict get [dict create coef_i [expr {$upper ? "R0" : "MX"}] coef_q [expr {$upper ? "MX" : "R0"}] data [expr {$upper ? "R0" : "MX"}]] $role]
  } else {
    lappend wrong "$name has no role"
    continue
  }
  if {[$inst getOrient] ne $orient} { lappend wrong "$name [$inst getOrient], plan $orient" }
  if {$side eq "left"} {
    if {[$box xMin] != [$core xMin]} { lappend wrong "$name not on the west core edge" }
    set spine_left [expr {min($spine_left, [$box xMax])}]
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    if {[$box xMax] != [$core xMax]} { lappend wrong "$name not on the east core edge" }
    set spine_right [expr {max($spine_right, [$box xMin])}]
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
if {[llength $strips] != 14} { lappend wrong "[llength $strips] memories, plan 14" }
result memories [expr {[llength $wrong] == 0}] "[llength $strips] strips: [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }] : {inside the core, columns and orientations as planned}}]"

# pins: edge, and position along it
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {[string match fe_* $name] || $name in {clk_fe rst_fe_n}} {
    set ok [expr {$edge eq "west" && $y > $keepout}]
  } elseif {[string match dec_* $name]} {
    set ok [expr {$edge eq "east"}]
  } elseif {[string match apb_* $name] || $name in {clk_core rst_core_n clk_apb rst_apb_n}} {
    set ok [expr {$edge eq "north" && $x > $spine_left && $x < $spine_right}]
  } elseif {[string match scan_* $name] || $name in {test_mode scan_en}} {
    set ok [expr {$edge eq "south" && $x > $keepout}]
  } else {
    set ok 0
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { set ok 0 }
  if {!$ok} { lappend wrong "$name $edge [expr {$x / $dbu}] [expr {$y / $dbu}] $layer" }
}
result pins [expr {[llength $wrong] == 0}] "$count signal pins: [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }] : {on their edges}}]"

# scan chains, traced from scan_in through buffers, inverters and hold delay cells
proc clock_domain {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    return [clock_domain [$input getNet]]
  }
  return ""
}
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [[[$iterm getInst] getMaster] findMTerm RESET_B] ne "NULL" && [clock_domain [$clock getNet]] ne $domain} { return 1 }
  }
  return 0
}
# the next link of a chain behind a net, through repair buffers, inverters and hold delay cells: a flop, the port, or nothing
proc next_link {net port_name} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { lappend found port }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} {
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set expected {clk_core clk_core clk_core clk_core clk_core clk_core clk_fe clk_apb}
set wrong {}
set stitched 0
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} { lappend wrong "chain $chain has no ports"; continue }
  set net [$port getNet]
  set domains {}
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set links [next_link $net $out_name]
    if {[llength $links] != 1} {
      lappend wrong "chain $chain branches or stops after $length flops ([llength $links] links)"
      break
    }
    set link [lindex $links 0]
    if {$link eq "port"} {
      set ended 1
      break
    }
    if {[dict exists $visited [$link getName]]} {
      lappend wrong "[$link getName] in two chains"
      break
    }
    dict set visited [$link getName] $chain
    lappend domains [clock_domain [[$link findITerm CLK] getNet]]
    incr length
    set last $link
    set net [[$link findITerm Q] getNet]
  }
  if {!$ended} continue
  set unique [lsort -unique $domains]
  if {[llength $unique] != 1 || $unique ne [lindex $expected $chain]} {
    lappend wrong "chain $chain on {$unique}, plan [lindex $expected $chain]"
  }
  if {$last ne "" && [first_stage $last [lindex $expected $chain]]} { lappend wrong "chain $chain ends on a first stage [$last getName]" }
  incr stitched $length
  lappend lengths $length
}
if {$stitched != $scan_flops} { lappend wrong "$stitched of $scan_flops scan flops in chains" }
result scan [expr {[llength $wrong] == 0}] "8 chains of [join $lengths /] flops: [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }] : {one domain each as planned}}]"

# signal routing layers: the flow's setting, then any wire already drawn
set wrong {}
set handle [open $root/flow/place.tcl]
set settings [read $handle]
close $handle
if {![regexp -line {^set_routing_layers -signal Metal2-Metal5\M} $settings]} { lappend wrong "place.tcl does not set signals to Metal2-Metal5" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend wrong "[$net getName] on TopMetal2" }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      lappend wrong "[$net getName] on [$layer getName]"
      break
    }
  }
}
result layers [expr {[llength $wrong] == 0}] "flow routes signals on Metal2 to Metal5, no wire above Metal5, no supply on TopMetal2: [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {, }] : {held}}]"

# an ECO revision against its start layout: every supply shape on Metal5 with the vias
# that reach it, and every memory's origin and orientation
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc grid_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {"Metal5" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
          set shape "[$net getName] via [$via getName]"
        } else {
          if {[[$box getTechLayer] getName] ne "Metal5"} continue
          set shape "[$net getName] Metal5 [$box getWireShapeType]"
        }
        dict incr shapes "$shape ([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]])"
      }
    }
  }
  return $shapes
}
proc memory_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    dict set places [string map {\\ ""} [$inst getName]] "([microns $x] [microns $y]) [$inst getOrient]"
  }
  return $places
}
proc differences {start final} {
  set listed {}
  foreach key [lsort -unique [concat [dict keys $start] [dict keys $final]]] {
    set before [expr {[dict exists $start $key] ? [dict get $start $key] : "none"}]
    set after [expr {[dict exists $final $key] ? [dict get $final $key] : "none"}]
    if {$before ne $after} { lappend listed "$key: start $before, final $after" }
  }
  return $listed
}
proc compare_result {name listed figure} {
  foreach line [lrange $listed 0 19] { puts "     $line" }
  if {[llength $listed] > 20} { puts "     and [expr {[llength $listed] - 20}] more" }
  result $name [expr {[llength $listed] == 0}] $figure
}

if {[info exists ::env(START_DB)]} {
  set start_block [open_block $::env(START_DB)]
  set start_shapes [grid_shapes $start_block]
  set listed [differences $start_shapes [grid_shapes $block]]
  set count [tcl::mathop::+ 0 {*}[dict values $start_shapes]]
  if {$count == 0} { lappend listed "no supply shape on Metal5 in the start layout" }
  compare_result frozen-grid $listed "$count Metal5 supply shapes and vias in the start layout: [expr {[llength $listed] ? "[llength $listed] differ" : {held}}]"

  set start_places [memory_places $start_block]
  set listed [differences $start_places [memory_places $block]]
  if {[dict size $start_places] == 0} { lappend listed "no memory in the start layout" }
  compare_result frozen-memory $listed "[dict size $start_places] memories in the start layout: [expr {[llength $listed] ? "[llength $listed] differ" : {places and orientations held}}]"
} else {
  foreach name {frozen-grid frozen-memory} {
    puts [format "%-4s %-14s %s" N/A $name "no START_DB: the base revision has no start layout to compare with"]
  }
}

# the hand-off abstract, where HANDOFF_LEF names one
if {[info exists ::env(HANDOFF_LEF)]} {
  set ok [expr {![catch {exec tclsh $root/scripts/check_abstract.tcl $::env(HANDOFF_LEF)} output]}]
  set verdict "no verdict from check_abstract.tcl"
  regexp -line {^(?:PASS|FAIL) abstract: (.*)$} $output -> verdict
  if {![regexp -line {^PASS abstract: } $output]} { set ok 0 }
  result abstract $ok $verdict
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
