source [file dirname [info script]]/setup.tcl
source $root/flow/scan.tcl

read_verilog $out/synth.v
link_design damson_eq
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abc buffers go, repair_design buffers again after placement
remove_buffers
replace_flops

# fixed die and core margins, the specification's section Outline; the netlist reports its utilization
set die_width 1939.20
set die_height 2513.70
set margin_x 7.68
set margin_y 7.56
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

set cell_area 0.0
set memory_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_tie* [$master getName]]} { incr logic_cells }
  }
}
set summary [open $out/floorplan_area.txt w]
puts $summary [format "logic_cells %d\ncell_area_um2 %.1f\nmean_cell_area_um2 %.2f\nmemory_area_um2 %.1f" \
  $logic_cells $cell_area [expr {$cell_area / $logic_cells}] $memory_area]
puts $summary [format "core_um %.2f %.2f\ndie_um %.2f %.2f\nutilization_pct %.2f" \
  $core_width $core_height $die_width $die_height [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]
close $summary

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# signal tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memory strips
set strip_width 702.83
set strip_height 136.97
set keepout 300.0
set back_to_back 15.0
set pin_clearance 40.0
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

proc find_strip {pattern} {
  global sram_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "memory query '$pattern' matched [llength $found] instances" }
  return [lindex $found 0]
}

# bottom to top; R0 has its pins on the south edge, MX on the north edge
set left_column {
  {{u_eb0\.} R0} {{lane\[?0\]?\..*u_coef_i} MX} {{lane\[?0\]?\..*u_coef_q} R0} {{lane\[?0\]?\..*u_data} MX}
  {{lane\[?1\]?\..*u_data} R0} {{lane\[?1\]?\..*u_coef_q} MX} {{lane\[?1\]?\..*u_coef_i} R0}
}
set right_column {
  {{u_eb1\.} R0} {{lane\[?2\]?\..*u_coef_i} MX} {{lane\[?2\]?\..*u_coef_q} R0} {{lane\[?2\]?\..*u_data} MX}
  {{lane\[?3\]?\..*u_data} R0} {{lane\[?3\]?\..*u_coef_q} MX} {{lane\[?3\]?\..*u_coef_i} R0}
}

# the buffer strips stand clear of the keep-out; the remaining height goes 3:1:3 to the A0, B and A1 channels
set bottom [expr {$keepout + $pin_clearance}]
set spare [expr {$core_top - $bottom - 7 * $strip_height - 3 * $back_to_back}]
set lane_channel [expr {3.0 * $spare / 7}]
set data_channel [expr {1.0 * $spare / 7}]
set gaps [list $back_to_back $lane_channel $back_to_back $data_channel $back_to_back $lane_channel]
set spine_left [expr {$core_left + $strip_width}]
set spine_right [expr {$core_right - $strip_width}]

foreach column [list $left_column $right_column] x [list $core_left $spine_right] {
  set y $bottom
  foreach entry $column gap [concat $gaps 0] {
    lassign $entry pattern orient
    set inst [find_strip $pattern]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu / 10) * 10}]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $strip_height + $gap}]
  }
}
set b_channel_y [expr {$bottom + 4 * $strip_height + 2 * $back_to_back + $lane_channel}]

# pll keep-out at the south-west corner: rows, placement and every layer, the grid included
set keepout_dbu [expr {round($keepout * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set start [expr {int(ceil(double($keepout_dbu) / $site_dbu)) * $site_dbu}]
  set sites [expr {([$box xMax] - $start) / $site_dbu}]
  set name [$row getName]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_dbu
}
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] 0 0 $keepout_dbu $keepout_dbu
}

# halos: no rows beside the strips
cut_rows -halo_width_x 10 -halo_width_y 20

# pins
set east {dec_*}
set north {apb_* clk_core rst_core_n clk_apb rst_apb_n}
set south {test_mode scan_en scan_in* scan_out*}
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}
# the west pins face the rows between the keep-out and the first buffer strip, where their input
# buffers and the write side of the elastic buffers sit; higher up the strips block Metal1 to Metal4
# at the core edge, and the nets ran round a strip's east end (runs/r17)
set west_pins {}
foreach pattern {clk_fe rst_fe_n fe_valid* fe_i0* fe_q0* fe_i1* fe_q1*} {
  lappend west_pins {*}[lsort -dictionary [ports $pattern]]
}
set west_pitch 0.42
set west_track [expr {round(($keepout + $pin_clearance / 2) / $west_pitch) - [llength $west_pins] / 2}]
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list 0.36 [expr {$west_track * $west_pitch}]] -pin_size {0.72 0.2}
  incr west_track
}
# the decision pins face the data channel, where their registers sit
set_io_pin_constraint -pin_names [ports $east] -region right:[expr {$b_channel_y + 20}]-[expr {$b_channel_y + $data_channel - 20}]
set_io_pin_constraint -pin_names [ports $north] -region top:[expr {$spine_left + 20}]-[expr {$spine_right - 20}]
set_io_pin_constraint -pin_names [ports $south] -region bottom:[expr {$keepout + 40}]-[expr {$keepout + 340}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

write_db $out/floorplan.odb
