source [file dirname [info script]]/setup.tcl
source $root/flow/scan.tcl
read_db $out/pdn.odb
read_sdc $root/constraints/func.sdc

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# an input buffer for each west input, fixed beside its pin in the rows next to the keep-out, so each
# sample input loads one cell input and a few tens of microns of wire. The port net and the buffer stay
# as they are, or hold repair would delay on the port net
set block [ord::get_db_block]
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_4] getWidth]
set edge_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [[$block getCoreArea] xMin]} { lappend edge_rows [list [$box yMin] [$box xMin] [$row getOrient]] }
}
set west_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match fe_* [$bterm getName]] || [$bterm getName] eq "rst_fe_n"} {
    lappend west_inputs [list [[[lindex [$bterm getBPins] 0] getBBox] yMin] $bterm]
  }
}
set next_x {}
set port_buffers {}
foreach item [lsort -integer -index 0 $west_inputs] {
  lassign $item pin_y bterm
  set best {}
  foreach row $edge_rows {
    lassign $row y x orient
    if {[dict exists $next_x $y]} { set x [dict get $next_x $y] }
    set cost [expr {abs($y - $pin_y) + $x}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
  }
  lassign $best cost x y orient
  set name [$bterm getName]
  set base [string map {[ _ ] ""} $name]
  # the net's name differs from the buffer's: the extraction reads a node of a net named like an
  # instance as that instance's pin, and leaves the net open
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -buffer_name ${base}_input -net_name ${base}_buffered
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  # a fixed cell keeps the orientation that it is given, and the row's decides where its rails lie.
  # global_connect passes over cells marked do-not-touch, so the supplies are joined here
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  dict set next_x $y [expr {$x + $buffer_width}]
  lappend port_buffers $buffer
}

# lane guidance, then global placement
source $root/flow/guide.tcl
# lane regions stay off: at placement they cost 0.7 ns of setup, and compact ones stop
# timing-driven placement with RSZ-2008 (runs/r09); GUIDE_LANES=1 turns them on for trials
set ::guide_lane_regions [expr {[info exists ::env(GUIDE_LANES)] ? $::env(GUIDE_LANES) : 0}]
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane\[(\d+)\]\.u_unit\.u_data\.u_mem$} [plain_name $inst] -> lane]} {
    lappend lanes $lane
  }
}
set start [clock seconds]
set handle [open $out/guide.txt w]
if {$::guide_lane_regions} {
  puts $handle [join [guide_lanes [lsort -integer $lanes]] \n]
}
set ::guide_lane_anchors [expr {[info exists ::env(GUIDE_ANCHORS)] ? $::env(GUIDE_ANCHORS) : 1}]
if {$::guide_lane_anchors} {
  puts $handle [join [anchor_lanes [lsort -integer $lanes]] \n]
}
close $handle
puts "guidance [expr {[clock seconds] - $start}] s"
set start [clock seconds]
# the resizer's rebuffering inside timing-driven placement stops with RSZ-2008 on the core reset,
# whose loads lie in every lane region: nets of that size wait for repair_design
set held {}
if {$::guide_lane_regions} {
  foreach net [get_nets *] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1000} {
      set_dont_touch $net
      lappend held $net
    }
  }
}
# buffers that timing-driven placement keeps join no region and land outside it
set keep [expr {$::guide_lane_regions ? {-keep_resize_below_overflow 0} : {}}]
global_placement -timing_driven {*}$keep -density 0.60 -pad_left 1 -pad_right 1
puts "global placement [expr {[clock seconds] - $start}] s"
release_guidance
release_anchors
foreach net $held { unset_dont_touch $net }
set handle [open $out/guide.txt a]
puts $handle [place_port_registers dec_* 40]
close $handle
write_db $out/place_global.odb

# scan chains by location
set chains [stitch_chains]
set handle [open $out/scan_chains.txt w]
foreach chain $chains { puts $handle [join $chain " "] }
close $handle

# a buffer at every port, the scan outputs included, so no port loads a functional net
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports skips inputs under case analysis
foreach name {test_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [llength [$net getITerms]]
  set driven_by_buffer 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { set driven_by_buffer 1 }
  }
  if {!$driven_by_buffer || $loads > 1} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
}

# every west input still loads its own buffer alone
foreach buffer $port_buffers {
  set net [[$buffer findITerm A] getNet]
  if {[llength [$net getITerms]] != 1} { error "[$net getName] loads [llength [$net getITerms]] pins" }
}

# repair
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI
estimate_parasitics -placement
set start [clock seconds]
repair_design -match_cell_footprint
puts "repair design [expr {[clock seconds] - $start}] s"

# setup repair on placement parasitics, before the tree
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
puts "repair timing [expr {[clock seconds] - $start}] s"

# legal placement
set start [clock seconds]
detailed_placement
check_placement -verbose
puts "detailed placement [expr {[clock seconds] - $start}] s"
write_db $out/place.odb

# slow-corner timing per clock
estimate_parasitics -placement
set handle [open $out/place_timing.txt w]
foreach clock {clk_core clk_fe clk_apb} {
  set wns 0.0
  set tns 0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    incr count
  }
  puts $handle [format "%s wns %.3f tns %.3f failing %d" $clock $wns $tns $count]
}
close $handle
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/place_paths.txt
report_design_area

# density picture: cell area over free area in 100 um tiles, memories shown as M
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {100 * $dbu}]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $tile))}]
set rows [expr {int(ceil(double([$die yMax]) / $tile))}]
array set used {}
array set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  for {set column [expr {[$box xMin] / $tile}]} {$column <= ([$box xMax] - 1) / $tile} {incr column} {
    for {set row [expr {[$box yMin] / $tile}]} {$row <= ([$box yMax] - 1) / $tile} {incr row} {
      set x0 [expr {max([$box xMin], $column * $tile)}]
      set x1 [expr {min([$box xMax], ($column + 1) * $tile)}]
      set y0 [expr {max([$box yMin], $row * $tile)}]
      set y1 [expr {min([$box yMax], ($row + 1) * $tile)}]
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      if {[$master isBlock]} {
        set blocked($column,$row) [expr {[info exists blocked($column,$row)] ? $blocked($column,$row) + $area : $area}]
      } else {
        set used($column,$row) [expr {[info exists used($column,$row)] ? $used($column,$row) + $area : $area}]
      }
    }
  }
}
set handle [open $out/place_density.txt w]
puts $handle "cell area over free area per 100 um tile in percent, north at the top; M marks a tile mostly covered by memory"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%5d " [expr {$row * 100}]]
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {double($tile) * $tile - ([info exists blocked($column,$row)] ? $blocked($column,$row) : 0)}]
    set cells [expr {[info exists used($column,$row)] ? $used($column,$row) : 0}]
    if {$free < 0.2 * $tile * $tile} {
      append line "   M"
    } else {
      append line [format " %3d" [expr {round(100 * $cells / $free)}]]
    }
  }
  puts $handle $line
}
close $handle

# gate for the flow through placement: scripts/log_gate reads what these print
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose
puts "log_gate: end of checks"
