source [file dirname [info script]]/corners.tcl
# a round reads one database and its extraction and writes the next: the repair on the routed
# database, then a second round on the first round's extraction, since the first round's new
# buffers and rerouted nets are judged on estimates (r11: a buffer placed for 0.1 pF drove 410 fF)
set from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "routed"}]
set to [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "repaired"}]
read_db $out/$from.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the routing stage's extraction; extracting here would drop the router's patches and leave
# wires that the router cannot read again (DRT-1010, non-orthogonal wire).
# Estimates first: a net that a repair changes loses its extracted wires and is estimated
# from placement. Without them it had no wire at all (EST-0027), so r13's second round read
# +0.014 ns and -0.151 once extracted, and buffered no capture net over 300 fF
estimate_parasitics -placement
# a last round reads the slow corner's wires 2% heavier (REPAIR_DETECT=1.02), since the flow
# read the memory output u_lane[1].u_unit.u_data.u_mem/A_DOUT[29] under its 64 fF where sign-off
# read 64.1 fF (r14); the figures after the round take the usual factors again
set detect [expr {[info exists ::env(REPAIR_DETECT)] ? $::env(REPAIR_DETECT) : 1.0}]
set usual_scale $::wire_cap_scale
dict set ::wire_cap_scale slow [expr {$detect * [dict get $::wire_cap_scale slow]}]
read_extracted $out/$from.spef
set ::wire_cap_scale $usual_scale
write_timing_figures $out/${to}_before_timing.txt

# each net's pins, their places and cells, so that only changed nets lose their wires
proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
array set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { set before([$net getName]) [signature $net] }
}

foreach {layer adjustment} {Metal2 0.45 Metal3 0.2 Metal4 0.15 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc sta_load_pins {iterms} {
  lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# clock nets over the kit's fanout limit of 8: the farthest sinks move to a buffer of their own
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x0 y0
  while {1} {
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[llength $sinks] <= 8} break
    set by_distance {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend by_distance [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
    }
    set count [expr {min(8, [llength $sinks] - 7)}]
    set far [lrange [lsort -integer -decreasing -index 0 $by_distance] 0 [expr {$count - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double($count))}]
    # through the resizer, which keeps the estimates of changed nets in step
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_load_pins [lmap item $far { lindex $item 3 }]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    [[lindex $far 0 3] getNet] setSigType CLOCK
    incr split
  }
}
puts "clock nets split $split"

# slew and load misses on the extraction, where placement estimates read less than the
# routed wire: a pin over its slew limit gets a buffer beside it, and a driver over its load
# limit hands its farther half of loads to a buffer amid them
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set misses {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} continue
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "electrical misses: unparsed line '$line'"
    }
    if {$kind eq ""} { error "electrical misses: a miss before its heading" }
    lappend misses [list $kind $name]
  }
  return [lsort -unique $misses]
}

proc find_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "electrical misses: no pin $name" }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "electrical misses: no database pin for $name" }
  return $iterm
}

# pins in the order of their names: sorting the database handles themselves orders them by memory
# address, which changed from run to run the buffers' names and order, and with them the layout
# (a first round run twice on one routed database read -0.006 and -0.016 ns, runs/r15)
proc sort_iterms {iterms} {
  set named {}
  foreach iterm [lsort -unique $iterms] {
    lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
  }
  lmap item [lsort -index 0 $named] { lindex $item 1 }
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
}

proc repair_electrical_misses {} {
  set loads_by_net {}
  set drivers {}
  foreach miss [electrical_misses] {
    lassign $miss kind name
    set iterm [find_iterm $name]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "electrical miss on a clock net left to the tree: $kind $name"
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      dict lappend loads_by_net [[$iterm getNet] getName] $iterm
    }
  }
  set count 0
  dict for {net_name loads} $loads_by_net {
    set loads [sort_iterms $loads]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta_load_pins $loads] -location [centre $loads] \
      -buffer_name ${::to}_electrical_$count -net_name ${::to}_electrical_net_$count
    incr count
  }
  foreach driver [sort_iterms $drivers] {
    lassign [$driver getAvgXY] found x0 y0
    set by_distance {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] found x y
      lappend by_distance [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
    }
    set far [lmap item [lsort -integer -decreasing -index 0 $by_distance] { lindex $item 1 }]
    set far [lrange $far 0 [expr {max(0, [llength $far] / 2 - 1)}]]
    set place [centre $far]
    if {[llength $far] == 1} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign $place x y
      set place [list [expr {($x + $x0 / double($dbu)) / 2}] [expr {($y + $y0 / double($dbu)) / 2}]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta_load_pins $far] -location $place \
      -buffer_name ${::to}_electrical_$count -net_name ${::to}_electrical_net_$count
    incr count
  }
  return $count
}

puts "electrical misses buffered [repair_electrical_misses]"

# a weak driver on a failing or nearly failing setup path, over 350 ps of slew on its extracted
# wire, hands its loads to a buffer beside it. Sizing cannot mend an sg13g2_nand3_1 on a long
# wire, and the setup passes place no buffers (run r21: a tap window read path at -1.64 ns after
# routing, -0.99 ns after a round of sizing)
proc weak_drivers {} {
  set found {}
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.35} continue
      set iterm [find_iterm [get_full_name $pin]]
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} continue
      lappend found $iterm
    }
  }
  return [sort_iterms $found]
}

proc buffer_weak_drivers {} {
  set count 0
  foreach driver [weak_drivers] {
    set loads [sort_iterms [lsearch -all -inline -not -exact [[$driver getNet] getITerms] $driver]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_load_pins $loads] -location [centre [list $driver]] \
      -buffer_name ${::to}_drive_$count -net_name ${::to}_drive_net_$count
    incr count
  }
  return $count
}

if {$detect == 1.0} {
  puts "weak drivers buffered [buffer_weak_drivers]"
}

# the last round judges no new buffer on an extraction, so its slew and load repair places none
# weaker than sg13g2_buf_4: its one fanout split in r25 drove a 0.29 pF wire from an sg13g2_buf_1
# with 1.8 ns of slew, and setup fell from +0.043 to -0.659 ns (a delay cell did worse)
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {$detect != 1.0} {
  set_dont_use $weak_buffers
}

# slew, load and timing
# small margins over sign-off's limits, which the flow's scaled extraction reads to a picosecond
# (r09): each change reroutes its nets round the others, and the wider margins of r11 (15% slew
# and load) changed 1,761 nets
repair_design -slew_margin 10 -cap_margin 10
# sizing and pin swaps only: a buffer placed on a routed net swaps its extracted wire for an
# estimate, which each pass reads as a gain, so a first round strung 30 buffers along one lane
# accumulator input and read +0.045 ns where the extraction then gave -0.264 ns. The margin,
# for sizing and for the capture skew, covers the gap between a round's estimates and the
# extraction after it, which went either way: -0.112 ns read and -0.089 ns extracted in a first
# round, +0.020 ns and -0.074 ns in a second round with a skew margin of 0.02 ns
# the last round mends slew and load alone: its setup pass stopped in the router's incremental
# update (GRT-0703) after its load buffers
if {$detect == 1.0} {
  repair_timing -setup -setup_margin 0.1 -max_passes 10 -max_utilization 70 -skip_buffering
  source [file dirname [info script]]/skew.tcl
  puts "capture clocks delayed [useful_skew 0.1 3]"
}
if {$detect != 1.0} {
  unset_dont_use $weak_buffers
}
repair_timing -hold -hold_margin 0.02 -max_utilization 70
detailed_placement
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed again; a wire kept on such a
# net stops the router (DRT-1010, non-orthogonal wire)
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists before($name)] && $before($name) eq [signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr cleared
}
puts "nets routed again $cleared"
global_route -end_incremental -congestion_report_file $out/${to}_congestion.rpt

# detailed route, then antennas
# antennas: each diode round reroutes its nets, and in r08 the one round left two Metal3 wires
# over the ratio (297 and 285 against 200), so rounds repeat until none is left, four at most
detailed_route -output_drc $out/${to}_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $out/${to}_antennas.txt] && $rounds < 4} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/${to}_drc.rpt -verbose 1
  incr rounds
}
puts "antenna rounds $rounds"
check_antennas -report_file $out/${to}_antennas.txt
write_db $out/$to.odb

# figures on extracted wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$to.spef
read_extracted $out/$to.spef
write_timing_figures $out/${to}_timing.txt
report_design_area
