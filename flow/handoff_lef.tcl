set out $::env(FLOW_OUT)
set handoff $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [list [$die xMin] [$die yMin] [expr {[$die xMin] + 300 * $dbu}] [expr {[$die yMin] + 300 * $dbu}]]

proc in_keepout {box} {
  lassign $::keepout x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box yMin] < $y2 && [$box xMax] > $x1 && [$box yMax] > $y1}]
}

# the layers that carry the block's own shapes, and any shape in the keep-out
set used [dict create]
set intruders {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
  if {[in_keepout [$inst getBBox]]} { lappend intruders "cell [$inst getName]" }
}
foreach master [dict keys $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
  foreach box [$master getObstructions] { dict set used [[$box getTechLayer] getName] 1 }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set used [[$box getTechLayer] getName] 1
      if {[in_keepout $box]} { lappend intruders "pin [$bterm getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
      if {[in_keepout $box]} { lappend intruders "supply wire of [$net getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # a wire can reach the keep-out at the die's corner only with a point inside it
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set used [$layer getName] 1 }
    if {$step == $::odb::dbWireDecoder_POINT || $step == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lassign $keepout x1 y1 x2 y2
      if {$x < $x2 && $y < $y2 && $x >= $x1 && $y >= $y1} { lappend intruders "wire of [$net getName]" }
    }
  }
}
foreach fill [$block getFills] {
  dict set used [[$fill getTechLayer] getName] 1
}
if {[llength $intruders]} {
  error "[llength $intruders] shapes lie in the PLL keep-out, so the abstract cannot leave it free: [join [lrange $intruders 0 4] {, }]"
}

write_abstract_lef -bloat_occupied_layers $work/damson_eq_bloated.lef

# obstructions: the outline less the keep-out, on each routing layer that the block uses.
# The bloated abstract covers the whole outline on every layer that holds a shape,
# and on TopMetal2, which holds only the keep-out's own routing blockage.
proc micron {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
lassign $keepout kx1 ky1 kx2 ky2
set pieces [list \
  [list $kx2 [$die yMin] [$die xMax] $ky2] \
  [list [$die xMin] $ky2 [$die xMax] [$die yMax]]]
set handle [open $work/damson_eq_bloated.lef]
set text [read $handle]
close $handle
set obstruction "  OBS\n"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![dict exists $used [$layer getName]]} continue
  append obstruction "    LAYER [$layer getName] ;\n"
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    set corners [list [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}] [expr {$x2 - [$die xMin]}] [expr {$y2 - [$die yMin]}]]
    append obstruction "     RECT  [join [lmap value $corners {micron $value}] { }] ;\n"
  }
}
append obstruction "  END\n"
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} { error "no OBS section in the written abstract" }
set handle [open $handoff/damson_eq.lef w]
puts -nonewline $handle $text
close $handle
puts "abstract: obstructions on [join [lsort [dict keys $used]] {, }] outside the keep-out"
