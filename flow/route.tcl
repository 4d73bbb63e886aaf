source [file dirname [info script]]/corners.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set block [ord::get_db_block]

# Metal2 takes the cells' pin access and the short vertical hops in every channel, and its guides reached
# 100 to 150% of what 0.45 leaves; at 0.65 it overflowed all over the channels. Metal4 is busy only in the
# spine and Metal5 only along the B channels, so they keep the usual small reduction
# With the lane anchors (runs/r11) the B channel's spine mouth overflowed by up to two tracks on Metal3 and
# Metal5 (126 in all, 76 of them on Metal5, which carries the crossings over the strips), so those two keep
# more of their tracks
set adjustments {Metal2 0.45 Metal3 0.2 Metal4 0.15 Metal5 0.05}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# congestion map without a gui, whose heat maps stay empty in batch: the route guides' wire length per
# 100 um tile and layer against the tracks left after adjustment and memory blockage, north at the top
proc write_congestion_grid {guides path} {
  global adjustments
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile 100.0
  set pitch {Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42}
  set horizontal {Metal3 Metal5}
  array set demand {}
  set handle [open $guides]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $pitch $layer]} continue
    set x0 [expr {$x0 / double($dbu)}]
    set x1 [expr {$x1 / double($dbu)}]
    set y0 [expr {$y0 / double($dbu)}]
    set y1 [expr {$y1 / double($dbu)}]
    if {$layer in $horizontal} {
      set low $x0; set high $x1; set across [expr {($y0 + $y1) / 2}]
    } else {
      set low $y0; set high $y1; set across [expr {($x0 + $x1) / 2}]
    }
    for {set index [expr {int($low / $tile)}]} {$index * $tile < $high} {incr index} {
      set length [expr {min($high, ($index + 1) * $tile) - max($low, $index * $tile)}]
      set other [expr {int($across / $tile)}]
      set key [expr {$layer in $horizontal ? "$layer,$index,$other" : "$layer,$other,$index"}]
      set demand($key) [expr {[info exists demand($key)] ? $demand($key) + $length : $length}]
    }
  }
  close $handle
  array set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {int([$box xMin] / $dbu / $tile)}]} {$column * $tile * $dbu < [$box xMax]} {incr column} {
      for {set row [expr {int([$box yMin] / $dbu / $tile)}]} {$row * $tile * $dbu < [$box yMax]} {incr row} {
        set width [expr {(min([$box xMax], ($column + 1) * $tile * $dbu) - max([$box xMin], $column * $tile * $dbu)) / $dbu}]
        set height [expr {(min([$box yMax], ($row + 1) * $tile * $dbu) - max([$box yMin], $row * $tile * $dbu)) / $dbu}]
        set blocked($column,$row) [expr {([info exists blocked($column,$row)] ? $blocked($column,$row) : 0) + $width * $height / ($tile * $tile)}]
      }
    }
  }
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die xMax] / ($tile * $dbu)))}]
  set rows [expr {int(ceil([$die yMax] / ($tile * $dbu)))}]
  set handle [open $path w]
  puts $handle "guide length over adjusted free track length per 100 um tile in percent (guides are a gcell wide, so this reads above the router's own usage), worst of Metal2 to Metal5, north at the top; M marks a tile mostly over memory"
  foreach focus {worst Metal2 Metal3 Metal4 Metal5} {
    puts $handle "\n$focus"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
      set line [format "%5d " [expr {$row * 100}]]
      for {set column 0} {$column < $columns} {incr column} {
        set covered [expr {[info exists blocked($column,$row)] ? min(1.0, $blocked($column,$row)) : 0.0}]
        set worst 0
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
          if {$focus ne "worst" && $focus ne $layer} continue
          set free [expr {$layer eq "Metal5" ? 1.0 : 1.0 - $covered}]
          set capacity [expr {$tile / [dict get $pitch $layer] * $tile * (1.0 - [dict get $adjustments $layer]) * $free}]
          set used [expr {[info exists demand($layer,$column,$row)] ? $demand($layer,$column,$row) : 0.0}]
          if {$capacity > 1.0} { set worst [expr {max($worst, round(100 * $used / $capacity))}] }
        }
        if {$covered > 0.8 && $focus ne "Metal5"} {
          append line "    M"
        } else {
          append line [format " %4d" $worst]
        }
      }
      puts $handle $line
    }
  }
  close $handle
}

proc count_markers {path} {
  set count 0
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type*" $line]} { incr count }
    }
    close $handle
  }
  return $count
}

# global route; it keeps its overflow for the map, and with overflow the stage stops before detailed routing
file delete -force $out/route_congestion.rpt
set start [clock seconds]
global_route -congestion_iterations 30 -congestion_report_file $out/route_congestion.rpt -allow_congestion -verbose
puts "global route [expr {[clock seconds] - $start}] s"
write_guides $out/route.guide
write_congestion_grid $out/route.guide $out/route_congestion.txt
set overflow [count_markers $out/route_congestion.rpt]
puts "global route overflow markers $overflow"
if {$overflow} {
  write_db $out/route_failed.odb
  error "global route overflows in $overflow places, see $out/route_congestion.txt"
}
estimate_parasitics -global_routing
write_timing_figures $out/route_global_timing.txt

# repair on routed lengths: nets that placement saw as short detour around the strips, so slew and load
# repair comes first, then one setup pass. Hold repair stays with the tree stage: here it crept on
# paths whose clock skew it cannot change
set_dont_use $dont_use
set start [clock seconds]
repair_design -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_passes 1 -max_utilization 70 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
puts "repair on global routes [expr {[clock seconds] - $start}] s"
set overflow [count_markers $out/route_congestion_repair.rpt]
if {$overflow} {
  write_db $out/route_failed.odb
  error "global route overflows in $overflow places after repair"
}
estimate_parasitics -global_routing
write_timing_figures $out/route_repaired_timing.txt

# antennas, with margin because the extracted ratio reads higher than the router's
set start [clock seconds]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
puts "antenna repair [expr {[clock seconds] - $start}] s"
write_db $out/route_global.odb

# detailed route
set start [clock seconds]
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
puts "detailed route [expr {[clock seconds] - $start}] s"

# one more round where the routed wires still break the antenna rule
if {[check_antennas -report_file $out/route_antennas.txt]} {
  set start [clock seconds]
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
    -verbose 1
  check_antennas -report_file $out/route_antennas.txt
  puts "antenna round [expr {[clock seconds] - $start}] s"
}
write_db $out/routed.odb

# figures on extracted wires; the database is written first, because extraction drops the router's patches
puts "router violations [count_markers $out/route_drc.rpt]"
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/routed.spef
read_extracted $out/routed.spef
write_timing_figures $out/route_timing.txt
report_design_area
