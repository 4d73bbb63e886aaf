source [file dirname [info script]]/corners.tcl
read_db $out/place.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the memory clock pins leave the tree builder, which would balance them to the registers
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend memory_clocks [list $inst [[$iterm getNet] getName]] $iterm
    $iterm disconnect
  }
}

# a root buffer beside each clock pin, so that the pin loads one cell input and the tree starts there
set core [$block getCoreArea]
foreach name {clk_core clk_fe clk_apb} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tree_net [odb::dbNet_create $block ${name}_root]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
}

# channel trunks on clk_core. A clock net with sinks on both sides of a strip detours through the spine,
# which the tree builder times as a straight wire. So each net keeps its sinks in one channel or the spine,
# and sinks elsewhere hang on a buffer at the spine's edge beside their channel
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_left [$die xMin]
set spine_right [$die xMax]
set strip_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
    lappend strip_rows [list [$box yMin] [$box yMax]]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set strip_rows [lsort -integer -index 0 $strip_rows]

proc channel {x y} {
  if {$x >= $::spine_left && $x <= $::spine_right} { return spine }
  set index 0
  foreach row $::strip_rows {
    lassign $row low high
    if {$y < ($low + $high) / 2} break
    incr index
  }
  return [expr {$x < $::spine_left ? "west" : "east"}]$index
}

proc channel_limits {index} {
  set edges [concat 0 [join $::strip_rows] [[[ord::get_db_block] getDieArea] yMax]]
  return [lrange $edges [expr {2 * $index}] [expr {2 * $index + 1}]]
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc channel_trunk {feed channel y sinks master} {
  global dbu
  set block [ord::get_db_block]
  regexp {^(west|east)([0-9]+)$} $channel -> side index
  lassign [channel_limits $index] low high
  set y [expr {min(max($y, $low + 5 * $dbu), $high - 5 * $dbu)}]
  set x [expr {$side eq "west" ? $::spine_left + 8 * $dbu : $::spine_right - 8 * $dbu}]
  set index [incr ::channel_trunks]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] channel_trunk_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block channel_trunk_net_$index]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  return $net
}

proc split_by_channel {net home source_y master} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [center $iterm] x y
    dict lappend groups [channel $x $y] [list $iterm $y]
  }
  set away [lsearch -all -inline -not -exact [dict keys $groups] $home]
  if {![llength $away]} return
  set feed $net
  if {$home ne "spine"} {
    set moved {}
    foreach name $away { lappend moved {*}[lmap item [dict get $groups $name] {lindex $item 0}] }
    set feed [channel_trunk $net $home $source_y $moved $master]
  }
  foreach name [lsearch -all -inline -not -exact $away spine] {
    set items [dict get $groups $name]
    set heights [lmap item $items {lindex $item 1}]
    set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    channel_trunk $feed $name $y [lmap item $items {lindex $item 0}] $master
  }
}

# gates first, while their clock pins are still on clk_core
set channel_trunks 0
set root [$block findNet clk_core_root]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [center $iterm] x y
  split_by_channel [[$inst findITerm GCLK] getNet] [channel $x $y] $y sg13g2_buf_8
}
lassign [center [[$block findInst clock_root_clk_core] findITerm X]] x y
split_by_channel $root [channel $x $y] $y sg13g2_buf_16
puts "channel trunks $channel_trunks"

# a clock gate drives only a buffer beside it, which drives the gated tree: alone, the gate's weak
# output reached 692 ps of slew at the slow corner on the trunk and root buffers (run r16)
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
  set index [incr gate_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] gate_drive_$index]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block gate_drive_net_$index]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $net
}
puts "gate buffers $gate_buffers"
detailed_placement

# clock tree: leaves of 8 sinks at most, the kit's fanout limit
set_dont_use $dont_use
set start [clock seconds]
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -apply_ndr none -repair_clock_nets
puts "clock tree [expr {[clock seconds] - $start}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

# median register clock at the slow corner, before the memories join the tree
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set median_arrival {}
foreach clock {clk_core clk_fe} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e3} { lappend values $value }
  }
  dict set median_arrival $clock [median $values]
}

# tap points: the inputs of the tree's buffers ahead of any clock gate, on nets with room for one more sink
proc tap_points {clock} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [$block findNet ${clock}_root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      # dummy loads of the tree builder drive nothing
      if {$output eq "NULL"} continue
      lappend found $iterm
      lappend nets $output
    }
  }
  return $found
}

# a memory's clock pins hang on their own buffer, placed beside the tap point whose arrival
# plus the buffer and its wire comes nearest the target
set memory_lead 0.7
proc hang_memory {inst pins clock target estimate} {
  global dbu
  set block [ord::get_db_block]
  lassign [location [lindex $pins 0]] pin_x pin_y
  set best {}
  foreach tap [tap_points $clock] {
    if {[llength [sinks [$tap getNet]]] >= 8} continue
    lassign [location $tap] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set predicted [expr {[arrival $tap] + $estimate + 0.0002 * $distance}]
    set cost [expr {abs($predicted - $target) + 0.0005 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $tap $x $y $predicted] }
  }
  lassign $best cost tap x y predicted
  set index [incr ::memory_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] memory_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$tap getNet]
  set net [odb::dbNet_create $block memory_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $pins { $iterm connect $net }
  return [list $buffer $predicted]
}

set hung {}
set memory_buffers 0
dict for {key pins} $memory_clocks {
  lassign $key inst clock
  set target [expr {[dict get $median_arrival $clock] - $memory_lead}]
  lassign [hang_memory $inst $pins $clock $target 0.15] buffer predicted
  dict set hung $key [list $buffer $predicted $target]
}
estimate_parasitics -placement

# second pass for memories that missed their target by more than 0.1 ns, with the first pass's error
dict for {key item} $hung {
  lassign $key inst clock
  lassign $item buffer predicted target
  set pins [dict get $memory_clocks $key]
  set measured [arrival [lindex $pins 0]]
  if {abs($measured - $target) <= 0.1} continue
  set error [expr {$measured - $predicted}]
  set net [[$buffer findITerm X] getNet]
  foreach iterm $pins { $iterm disconnect }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lassign [hang_memory $inst $pins $clock $target [expr {0.15 + $error}]] buffer predicted
  dict set hung $key [list $buffer $predicted $target]
}
estimate_parasitics -placement

# sinks far from a tree buffer get a buffer of their own beside them: the estimate draws a straight wire
# where the router goes round the strips (clk_fe reached the input registers below the buffer strip
# through 250 fF, 256.8 ps at typical, in sign-off run r08)
set far_limit [expr {300 * $dbu}]
set far_buffers 0
set far_sources {}
set added {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "NULL" || ![string match clkbuf_* [[$source getInst] getName]]} continue
  lassign [location $source] x0 y0
  while {1} {
    set far {}
    foreach iterm [sinks $net] {
      if {[dict exists $added [[$iterm getInst] getName]]} continue
      lassign [location $iterm] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $far_limit} { lappend far [list $distance $x $y $iterm] }
    }
    if {![llength $far]} break
    lassign [lindex [lsort -integer -decreasing -index 0 $far] 0] distance far_x far_y
    set group {}
    foreach item $far {
      lassign $item distance x y iterm
      if {abs($x - $far_x) + abs($y - $far_y) <= 100 * $dbu && [llength $group] < 8} { lappend group $item }
    }
    set index [incr far_buffers]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    # a wire of over 500 um gets a relay halfway, or its slew passes the register pins' bound
    set feed $net
    if {abs($x - $x0) + abs($y - $y0) > 500 * $dbu} {
      set relay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] far_relay_$index]
      $relay setLocation [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}]
      $relay setPlacementStatus PLACED
      dict set added [$relay getName] 1
      set feed [odb::dbNet_create $block far_relay_net_$index]
      $feed setSigType CLOCK
      [$relay findITerm A] connect $net
      [$relay findITerm X] connect $feed
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] far_sink_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set added [$buffer getName] 1
    set branch [odb::dbNet_create $block far_sink_net_$index]
    $branch setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $branch
    dict set far_sources [[$source getInst] getName] [$source getInst]
  }
}
puts "far sinks: $far_buffers buffers"

# the tree buffers that feed far buffers drive a long wire, so they take the largest size
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
dict for {name inst} $far_sources {
  if {[$inst getMaster] ne $buffer_16} { $inst swapMaster $buffer_16 }
}
detailed_placement
estimate_parasitics -placement

# spare sinks for the ECO flip-flops: slicer, first taps and the rest of the combiner,
# the adaptation enables, and the status read registers on both clocks
set spare_patterns {u_comb.* u_seq.adapt_q* u_seq.pred_adapt_q* u_regs.response_i* u_regs.overflow_reg* apb_prdata*}
set spare_limit 6
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set name [$inst getName]
  foreach pattern $spare_patterns {
    if {[string match $pattern $name]} {
      dict set leaves [[$clock getNet] getName] 1
      break
    }
  }
}

# a full leaf splits in two: a twin of its buffer on the same parent takes the half on one side.
# Where the parent is full too, or a clock gate drives the leaf, two new buffers take the halves one level down
set split 0
set spare_buffers 0
set deeper 0
foreach name [dict keys $leaves] {
  set net [$block findNet $name]
  set loads [sinks $net]
  if {[llength $loads] <= $spare_limit} continue
  set source [driver $net]
  set keyed {}
  foreach iterm $loads {
    lassign [location $iterm] x y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap item [lsort -integer -index $axis $keyed] {lindex $item 2}]
  set half [expr {[llength $ordered] / 2}]
  set parts [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]
  set parent NULL
  if {$source ne "NULL" && [is_buffer [$source getInst]]} {
    set parent [[[$source getInst] findITerm A] getNet]
    if {[llength [sinks $parent]] >= 8} { set parent NULL }
  }
  if {$parent ne "NULL"} {
    set groups [list [lindex $parts 1]]
    set master [[$source getInst] getMaster]
    set feed $parent
    incr split
  } else {
    set groups $parts
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set feed $net
    incr deeper
  }
  foreach group $groups {
    set index [incr spare_buffers]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [location $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set buffer [odb::dbInst_create $block $master spare_leaf_$index]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block spare_leaf_net_$index]
    $leaf setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $leaf
  }
}
puts "spare sinks: $split leaves split beside their buffer, $deeper split one level down"

detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_figures $out/cts_timing_before_repair.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -format full_clock_expanded > $out/cts_paths_before_repair.txt
write_db $out/cts_tree.odb

# the scan enable reaches every flop unbuffered, because placement saw it as a constant
set start [clock seconds]
repair_design -match_cell_footprint
puts "design repair [expr {[clock seconds] - $start}] s"
detailed_placement
estimate_parasitics -placement

# repair at both corners; past two passes setup repair strung buffers on the lane update paths without gain
set_dont_use $dont_use
set start [clock seconds]
repair_timing -setup -setup_margin 0.1 -max_passes 2 -max_utilization 70 -verbose
puts "setup repair [expr {[clock seconds] - $start}] s"

# setup repair strings rebuffer cells into chains on side paths and then misses on them: remove the chains
# and repair again without new buffers. remove_buffers strips every buffer, the tree too, when given no name
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set source [driver $input]
  if {$source eq "NULL" || [llength [sinks $input]] != 1} continue
  if {[string match rebuffer* [[$source getInst] getName]]} {
    dict set chained [$inst getName] 1
    dict set chained [[$source getInst] getName] 1
  }
}
puts "rebuffer cells in chains: [dict size $chained]"
if {[dict size $chained]} {
  remove_buffers {*}[dict keys $chained]
  detailed_placement
  estimate_parasitics -placement
  set start [clock seconds]
  repair_timing -setup -setup_margin 0.1 -max_passes 1 -skip_buffering -max_utilization 70 -verbose
  puts "second setup repair [expr {[clock seconds] - $start}] s"
}
set start [clock seconds]
repair_timing -hold -hold_margin 0.08 -max_utilization 70 -verbose
puts "hold repair [expr {[clock seconds] - $start}] s"

# no optimize_mirroring, here or at placement: with equal inputs its result followed the size of the
# process's environment, so a checkout in another folder built another layout (runs/r20)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $out/cts.odb

# figures
write_timing_figures $out/cts_timing.txt
set handle [open $out/cts_clocks.txt w]
set final_median {}
foreach clock {clk_core clk_fe clk_apb} {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e3} { lappend values $value }
  }
  set sorted [lsort -real $values]
  dict set final_median $clock [median $sorted]
  puts $handle [format "%s registers %d slow arrival min %.3f median %.3f max %.3f" \
    $clock [llength $sorted] [lindex $sorted 0] [median $sorted] [lindex $sorted end]]
}
dict for {key item} $hung {
  lassign $key inst clock
  set pins [dict get $memory_clocks $key]
  set measured [arrival [lindex $pins 0]]
  puts $handle [format "memory %s %s slow arrival %.3f lead %.3f" [$inst getName] $clock $measured \
    [expr {[dict get $final_median $clock] - $measured}]]
}
foreach name [lsort [dict keys $leaves]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $handle "spare leaf $name sinks [llength [sinks $net]]"
}
foreach net [$block getNets] {
  if {[string match spare_leaf_net_* [$net getName]]} {
    puts $handle "spare leaf [$net getName] sinks [llength [sinks $net]]"
  }
}
close $handle
report_design_area
