source [file dirname [info script]]/eco_setup.tcl
read_db $out/eco_routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# the routing session's extraction; extracting here would drop the router's patches. Estimates
# first, so that a net that repair changes is estimated from placement: without them it had no
# wire at all (EST-0027), and four pin swaps read +0.034 ns that were -0.014 ns once routed
estimate_parasitics -placement
read_extracted $out/eco_routed.spef

# region: the new and changed cells and every cell on their nets
set region [dict create]
set handle [open $out/eco_region.txt]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  dict set region $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] { dict set region [[$other getInst] getName] 1 }
  }
}
close $handle

proc region_slack {region} {
  set setup 1e3
  set hold 1e3
  foreach name [dict keys $region] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == input"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
      set value [get_property $pin slack_min]
      if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
  }
  return [list $setup $hold]
}

# nets of the region over the kit's fanout limit of 8, where an ECO gave an old driver new
# loads (sign-off found six at 11 on the ECO 2 layout of r14)
proc overloaded_nets {region} {
  set nets {}
  foreach name [dict keys $region] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      if {[llength [$net getITerms]] - 1 > 8} { lappend nets $net }
    }
  }
  # by name: sorted as handles they would follow memory addresses, which differ from run to run
  set named [lmap net [lsort -unique $nets] { list [$net getName] $net }]
  lmap item [lsort -index 0 $named] { lindex $item 1 }
}

# the farthest loads of such a net move to a buffer amid them, until the driver has 8
proc split_fanout {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x0 y0
    while {1} {
      set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
      if {[llength $loads] <= 8} break
      set by_distance {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend by_distance [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
      }
      set moved [expr {min(8, [llength $loads] - 7)}]
      set far [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {$moved - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / double($moved) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double($moved) / $dbu}]
      set pins [lmap item $far { get_pins "[[[lindex $item 3] getInst] getName]/[[[lindex $item 3] getMTerm] getName]" }]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
        -buffer_name eco_fanout_$count -net_name eco_fanout_net_$count
      incr count
    }
  }
  return $count
}

# setup repair aims above zero: repair reads the routing session's extraction, and rerouting the
# repaired nets cost the ECO revision's worst endpoint 5 ps at sign-off (run e5-1, -0.077 ps)
set setup_margin 0.05

# the logic cells of the region's paths under the margin, beyond the region too: the endpoint
# that an ECO load slows is often fixed only by sizing the path's other gates
proc setup_path_cells {region margin} {
  set pins {}
  foreach name [dict keys $region] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == input"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $margin} { lappend pins $pin }
    }
  }
  set cells [dict create]
  if {![llength $pins]} { return $cells }
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isSequential]} continue
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# repair only inside the region and on its paths under the margin: every other cell and net is held
lassign [region_slack $region] setup hold
set overloaded [overloaded_nets $region]
puts "region nets over the fanout limit [llength $overloaded]"
puts [format "region of %d cells: setup slack %.3f ns, hold slack %.3f ns" [dict size $region] $setup $hold]
set repaired 0
set cleared 0
if {$setup < $setup_margin || $hold < 0 || [llength $overloaded]} {
  set before [net_signatures]
  set routed_antennas [check_antennas -report_file $out/eco_routed_antennas.txt]
  set cells_before [llength [$block getInsts]]
  set_route_adjustments
  global_route -start_incremental
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
  }
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name [dict keys $region] {
    set inst [$block findInst $name]
    unset_dont_touch [get_cells $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      unset_dont_touch [get_nets [$net getName]]
    }
  }
  set split [split_fanout $overloaded]
  puts "fanout buffers $split"
  lassign [region_slack $region] setup hold
  # no new buffers for setup: rebuffering builds its trees from global routes, and the start's
  # guides do not reach every pin of a net (RSZ-0074 on the r13 layout)
  if {$setup < $setup_margin} {
    set path_cells [setup_path_cells $region $setup_margin]
    puts "setup path cells [dict size $path_cells]"
    foreach name [dict keys $path_cells] {
      unset_dont_touch [get_cells $name]
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        unset_dont_touch [get_nets [$net getName]]
      }
    }
    repair_timing -setup -setup_margin $setup_margin -max_passes 10 -max_utilization 70 -skip_buffering
  }
  # hold repair only where the region needs it, at the base rounds' margin: on run r27's layout,
  # repair_timing -hold at 0.03 ns went for endpoints of the start layout (+0.021 ns, outside the
  # region) and stopped in insert_buffer on a driver whose loads were all held (RSZ-3009)
  set hold_margin 0.02
  lassign [region_slack $region] setup hold
  puts [format "region hold slack before hold repair %.3f ns" $hold]
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization 70
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # new and resized cells find their places among locked ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set repaired [expr {[llength [$block getInsts]] - $cells_before}]
  set cleared [clear_changed_wires $before]
  puts "repair cells $repaired, nets routed again $cleared"
  global_route -end_incremental -congestion_report_file $out/eco_repair_congestion.rpt
  route_and_repair_antennas $out eco_repair $routed_antennas
}

# fill without decap cells, whose Metal1 breaks M1.b
filler_placement $fill
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill $out/final.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/final_power.v
write_sdc $out/final.sdc

# what changed against the start
set start_cells [dict create]
set handle [open $out/eco_start_cells.txt]
while {[gets $handle line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $handle
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne $master} { lappend resized "$name $start_master $master" }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
  dict unset start_cells $name
}
set removed [dict keys $start_cells]

# timing on extracted wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_extracted $out/final.spef
write_corner_figures $out/eco_timing_after.txt
lassign [region_slack $region] setup hold
report_design_area

# report
proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}
set handle [open $out/eco_report.txt w]
puts $handle "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved]"
puts $handle "timing repair cells $repaired, nets routed again in repair $cleared"
puts $handle [format "region of %d cells after: setup slack %.3f ns, hold slack %.3f ns" [dict size $region] $setup $hold]
puts $handle ""
foreach line [read_lines $out/eco_edit_report.txt] { puts $handle $line }
puts $handle ""
puts $handle [format "%-6s %-5s %-8s %10s %10s %8s %10s %10s %8s" check corner clock \
  "wns before" "tns before" failing "wns after" "tns after" failing]
foreach first [read_lines $out/eco_timing_before.txt] second [read_lines $out/eco_timing_after.txt] {
  lassign $first check corner clock - wns - tns - count
  lassign $second - - - - wns_after - tns_after - count_after
  puts $handle [format "%-6s %-5s %-8s %10.3f %10.3f %8d %10.3f %10.3f %8d" $check $corner $clock \
    $wns $tns $count $wns_after $tns_after $count_after]
}
puts $handle ""
foreach line [read_lines $out/eco_changes.txt] { puts $handle "change $line" }
foreach line $added { puts $handle "added $line" }
foreach line $removed { puts $handle "removed $line" }
foreach line $resized { puts $handle "resized $line" }
foreach line $moved { puts $handle "moved $line" }
close $handle

# layout and picture
exec $::env(PYTHON_EXE) $root/flow/stream.py damson_eq $out/final.def $out/final.gds >@ stdout 2>@ stderr
exec klayout -zz -r $root/flow/picture.py -rd gds=$out/final.gds -rd png=$out/layout.png >@ stdout 2>@ stderr
