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
# wires that the router cannot read again (DRT-1010, non-orthogonal wire)
read_extracted $out/$from.spef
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

# clock nets over the kit's fanout limit of 8: the farthest sinks move to a buffer of their own
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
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
    set buffer [odb::dbInst_create $block $buffer_master clock_split_$split]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_split_net_$split]
    $branch setSigType CLOCK
    foreach item $far {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
}
puts "clock nets split $split"

# slew, load and timing on extracted wires
# small margins over sign-off's limits and slack, which the flow's scaled extraction reads to a
# picosecond (r09): each change reroutes its nets round the others, and the wider margins of r11
# (0.08 ns setup, 0.05 ns hold, 15% slew and load) changed 1,761 nets and lost 0.65 ns once extracted
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -max_passes 10 -max_utilization 70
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
