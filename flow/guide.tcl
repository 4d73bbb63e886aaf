# placement guidance: each lane's datapath in its own A channel, the data
# relay at the spine edge; cells are found by name and by fan-in cone

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

proc lane_strip {lane unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [plain_name $inst] eq "u_lane\[$lane\].u_unit.$unit.u_mem"} {
      return $inst
    }
  }
  error "guide: no memory u_lane\[$lane\].u_unit.$unit"
}

# registers that stay by the data bank, and the relay between bank and channel
set ::guide_bank {\.(capture_data|capture_info|data_a_|data_b_|u_gate_capture_data|u_gate_data_b)}
set ::guide_relay {\.(relay_data|u_gate_relay_data)}
# the multipliers with their operands, accumulators and lane sums; the update adders and the
# coefficient capture stay free, since the strip's data pins spread them 700 um wide anyway
set ::guide_channel {\.(u_mul_|acc_|sum_|operand|coefficient_[iq]|second_|clk_first|clk_second|u_gate_first|u_gate_second)}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {D GATE}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc comb_cone {pins} {
  set cone {}
  if {[llength $pins] == 0} { return $cone }
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    if {![is_register $inst] && ![[$inst getMaster] isBlock]} {
      dict set cone [$inst getName] $inst
    }
  }
  return $cone
}

proc guide_lanes {lanes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel_regs [dict create]
  set relay_regs [dict create]
  set rest {}
  set channel_cells [dict create]
  set relay_cells [dict create]
  foreach lane $lanes {
    dict set channel_regs $lane {}
    dict set relay_regs $lane {}
    dict set channel_cells $lane {}
    dict set relay_cells $lane {}
  }
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] eq "input"} { lappend rest $pin }
      }
      continue
    }
    if {![is_register $inst]} continue
    set name [plain_name $inst]
    if {[regexp {^u_lane\[(\d+)\]\.u_unit\.} $name -> lane] && [dict exists $channel_regs $lane]} {
      if {[regexp $::guide_relay $name]} {
        dict lappend relay_regs $lane $inst
        dict lappend relay_cells $lane $cell
        continue
      } elseif {[regexp $::guide_channel $name] && ![regexp $::guide_bank $name]} {
        dict lappend channel_regs $lane $inst
        dict lappend channel_cells $lane $cell
        continue
      }
    }
    lappend rest {*}[data_pins [list $cell]]
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output"} { lappend rest $port }
  }
  set shared [comb_cone $rest]
  set cones [dict create]
  foreach lane $lanes {
    dict set cones $lane [comb_cone [data_pins [dict get $channel_cells $lane]]]
  }

  set report [list]
  foreach lane $lanes {
    set members [dict get $channel_regs $lane]
    foreach {name inst} [dict get $cones $lane] {
      if {[dict exists $shared $name]} continue
      set alone 1
      foreach other $lanes {
        if {$other != $lane && [dict exists [dict get $cones $other] $name]} { set alone 0 }
      }
      if {$alone} { lappend members $inst }
    }

    # a box in the channel between the lane's two coefficient strips, under the strips' upper data
    # bits (the coefficient's), as tall as a fill of guide_fill needs
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set low [[lane_strip $lane u_coef_i] getBBox]
    set high [[lane_strip $lane u_coef_q] getBBox]
    if {[$low yMin] > [$high yMin]} { lassign [list $high $low] low high }
    set die [$block getCoreArea]
    set spine_middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set x1 [$low xMax]
    set x0 [expr {$x1 - round($::guide_width * $dbu)}]
    if {[$low xMin] < $spine_middle} {
      set x1 [expr {$x1 + round($::guide_spine_share * ($spine_middle - $x1))}]
    }
    set height [expr {min([$high yMin] - [$low yMax], round($area / $::guide_fill / ($x1 - $x0)))}]
    set middle [expr {([$low yMax] + [$high yMin]) / 2}]
    set y0 [expr {$middle - $height / 2}]
    set y1 [expr {$y0 + $height}]
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst $members { $group addInst $inst }
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    lappend report [format "lane %d channel %.1f %.1f %.1f %.1f cells %d registers %d fill %.1f%%" $lane \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [llength $members] [llength [dict get $channel_regs $lane]] [expr {100.0 * $area / $box_area}]]

    # the relay sits at the spine edge beside the strips between the data bank and the channel
    set relays [dict get $relay_regs $lane]
    if {[llength $relays] > 0} {
      set bank [[lane_strip $lane u_data] getBBox]
      if {[$bank xMin] < $spine_middle} {
        set rx0 [expr {[$bank xMax] + round(20 * $dbu)}]
        set rx1 [expr {$rx0 + round($::guide_relay_width * $dbu)}]
      } else {
        set rx1 [expr {[$bank xMin] - round(20 * $dbu)}]
        set rx0 [expr {$rx1 - round($::guide_relay_width * $dbu)}]
      }
      if {[$bank yMin] > [$high yMin]} {
        set ry0 [$high yMin]
        set ry1 [$bank yMax]
      } else {
        set ry0 [$bank yMin]
        set ry1 [$low yMax]
      }
      set region [odb::dbRegion_create $block relay_$lane]
      odb::dbBox_create $region $rx0 $ry0 $rx1 $ry1
      set group [odb::dbGroup_create $region relay_$lane]
      foreach inst $relays { $group addInst $inst }
      lappend report [format "lane %d relay %.1f %.1f %.1f %.1f registers %d" $lane \
        [expr {$rx0 / double($dbu)}] [expr {$ry0 / double($dbu)}] [expr {$rx1 / double($dbu)}] [expr {$ry1 / double($dbu)}] [llength $relays]]
    }
  }
  return $report
}

set ::guide_spine_share 0.5
set ::guide_width 450.0
set ::guide_fill 0.3
set ::guide_relay_width 40.0

# the regions only steer global placement: buffers, the tree and later
# legalization join no group, so the regions go before anything is inserted
proc release_guidance {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# registers that drive output ports of one edge move beside their pins after global placement
# (a region for them stopped timing-driven placement with RSZ-2008 on an unrelated net)
proc place_port_registers {pattern depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} continue
    # a register with loads inside the block stays where placement put it (dec_valid, r11)
    if {[llength [$net getITerms]] > 1} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] >= [$core xMax]} {
      set x [expr {[$core xMax] - round($depth * $dbu)}]
    } else {
      set x [expr {[$core xMin] + round($depth * $dbu)}]
    }
    [$driver getInst] setLocation $x $y
    incr moved
  }
  if {$moved == 0} { error "guide: no register drives a port $pattern alone" }
  return "port registers $pattern moved beside their pins: $moved"
}

# anchors: registers held fixed in blocks during global placement, so that their cones follow them.
# Product registers and accumulators stand in the lane's own A channel, where without them they went
# to the B channel beside the lane sums (runs/r10, lane 3); the lane sums stand at the A channel's
# spine mouth, halfway to the combiner, and the data-bank relay at the spine edge beside the strips
# between the data bank and the A channel, so that each of their wires has a cycle of its own (r11)
set ::guide_anchor {\.(u_mul_[iq][iq]\.product|acc_[yp]_[iq])\[}
set ::guide_anchor_inset 250.0
set ::guide_anchor_width 160.0
set ::guide_sum {\.sum_[yp]_[iq]\[}
set ::guide_sum_width 100.0
set ::guide_relay_anchor {\.relay_data\[}
set ::guide_relay_width 40.0

# fixed blocks of registers from x0 (dbu, left edge) and a centre height, every other row
proc anchor_block {registers x0 width centre} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row yMax] - [$row yMin]}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set area 0
  foreach inst $registers {
    incr area [expr {([[$inst getMaster] getWidth] + 2 * $site) * $row_height * 2}]
  }
  set height [expr {$area / $width + 2 * $row_height}]
  set y0 [expr {$centre - $height / 2}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
  set x0 [expr {($x0 / $site) * $site}]
  set x $x0
  set y $y0
  foreach inst $registers {
    set master [$inst getMaster]
    if {$x + [$master getWidth] > $x0 + $width} {
      set x $x0
      set y [expr {$y + 2 * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::guide_anchored $inst
    set x [expr {$x + [$master getWidth] + 2 * $site}]
  }
  return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y + 2 * $row_height}]]
}

proc lane_registers {lane pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string match "u_lane\\\[$lane\\\].*" $name] && [is_register $inst] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc anchor_lanes {lanes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set ::guide_anchored {}
  set report {}
  set um [expr {double($dbu)}]
  foreach lane $lanes {
    set low [[lane_strip $lane u_coef_i] getBBox]
    set high [[lane_strip $lane u_coef_q] getBBox]
    if {[$low yMin] > [$high yMin]} { lassign [list $high $low] low high }
    set bank [[lane_strip $lane u_data] getBBox]
    set west [expr {[$low xMin] < $spine_middle}]
    set centre [expr {([$low yMax] + [$high yMin]) / 2}]

    set registers [lane_registers $lane $::guide_anchor]
    set width [expr {round($::guide_anchor_width * $dbu)}]
    if {$west} {
      set x0 [expr {[$low xMax] - round($::guide_anchor_inset * $dbu) - $width / 2}]
    } else {
      set x0 [expr {[$low xMin] + round($::guide_anchor_inset * $dbu) - $width / 2}]
    }
    set box [anchor_block $registers $x0 $width $centre]
    lappend report [format "lane %d products and accumulators %d at %.1f %.1f to %.1f %.1f" $lane [llength $registers] \
      {*}[lmap value $box {expr {$value / $um}}]]

    set registers [lane_registers $lane $::guide_sum]
    set width [expr {round($::guide_sum_width * $dbu)}]
    if {$west} {
      set x0 [expr {[$low xMax] + round(20 * $dbu)}]
    } else {
      set x0 [expr {[$low xMin] - round(20 * $dbu) - $width}]
    }
    set box [anchor_block $registers $x0 $width $centre]
    lappend report [format "lane %d sums %d at %.1f %.1f to %.1f %.1f" $lane [llength $registers] \
      {*}[lmap value $box {expr {$value / $um}}]]

    set registers [lane_registers $lane $::guide_relay_anchor]
    if {[llength $registers]} {
      set width [expr {round($::guide_relay_width * $dbu)}]
      if {$west} {
        set x0 [expr {[$bank xMax] + round(20 * $dbu)}]
      } else {
        set x0 [expr {[$bank xMin] - round(20 * $dbu) - $width}]
      }
      # beside the strips between the data bank and the lane's A channel
      if {[$bank yMin] > [$high yMin]} {
        set middle [expr {([$high yMin] + [$bank yMax]) / 2}]
      } else {
        set middle [expr {([$bank yMin] + [$low yMax]) / 2}]
      }
      set box [anchor_block $registers $x0 $width $middle]
      lappend report [format "lane %d relay %d at %.1f %.1f to %.1f %.1f" $lane [llength $registers] \
        {*}[lmap value $box {expr {$value / $um}}]]
    }
  }
  return $report
}

proc release_anchors {} {
  if {![info exists ::guide_anchored]} return
  foreach inst $::guide_anchored { $inst setPlacementStatus PLACED }
}
