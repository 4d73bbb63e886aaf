source [file dirname [info script]]/eco_setup.tcl
set prefix $::env(ECO_NAME)
set start_db $::env(ECO_START)
read_db $start_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of the start on its own extraction
file delete -force $out/start.spef
file link -symbolic $out/start.spef [file normalize [file rootname $start_db].spef]
read_extracted $out/start.spef
write_corner_figures $out/eco_timing_before.txt

# the start's cells and places, for the report
set handle [open $out/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill} continue
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle
set start_antennas [check_antennas -report_file $out/eco_start_antennas.txt]

# functional patch from the resynthesized netlist
write_verilog -remove_cells $fill $out/start.v
exec python3 $root/flow/eco_diff.py --start $out/start.v --patched $::env(ECO_SYNTH) \
  --liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --prefix $prefix \
  --edits $out/eco_edits.tcl --summary $out/eco_changes.txt --inserted {scan_out*} >@ stdout 2>@ stderr

remove_fillers
set before [net_signatures]
set_route_adjustments
global_route -start_incremental

# edits
set added {}
set changed_insts {}
set new_flops {}
set lost_loads {}
set tie_count 0

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the database" }
  return $inst
}

proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new { set net [$block findNet $name] }
    db { set net [[[find_inst $name] findITerm $pin] getNet] }
    port { set net [[$block findBTerm $name] getNet] }
    const {
      set master [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$::db findMaster $master] "$::prefix\_tie_[incr ::tie_count]"]
      lappend ::added $tie
      set net [odb::dbNet_create $block "$::prefix\_tie_net_$::tie_count"]
      [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
    }
  }
  if {$net eq "NULL"} { error "no net for $reference" }
  return $net
}

proc eco_cell {name master} {
  lappend ::added [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] $name]
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [net_of $reference]
}

# new flip-flops are scan flip-flops from the start, as the floorplan stage makes them
proc eco_register {name master output root} {
  regsub {^sg13g2_df} $master sg13g2_sdf scan_master
  set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $scan_master] $name]
  lappend ::added $inst
  lappend ::new_flops [list $inst $root]
  set net [[ord::get_db_block] findNet $output]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $output] }
  [$inst findITerm Q] connect $net
}

proc eco_reconnect {name pin reference} {
  lappend ::changed_insts $name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $reference]
  if {$old ne "NULL"} { lappend ::lost_loads [$old getName] }
}

proc eco_output {name reference} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  set source [driver_of $old]
  # the port keeps its buffer, whose input takes the new value
  if {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
    eco_reconnect [[$source getInst] getName] A $reference
  } else {
    $bterm disconnect
    $bterm connect [net_of $reference]
    lappend ::lost_loads [$old getName]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_diode {iterm} {
  string equal [[[$iterm getInst] getMaster] getName] sg13g2_antennanp
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} { incr count }
  }
  return $count
}

# a removed register leaves its scan path bridged: its successor takes its scan input
proc eco_remove {name} {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach hop [scan_hops $output] { move_hop $hop $scan_in }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} { lappend ::lost_loads [$net getName] }
  }
  odb::dbInst_destroy $inst
  incr ::removed_registers
}

# scan paths: a hop is the pin on a net that leads, through buffers only, to scan inputs or scan_out
proc scan_only {iterm} {
  set mterm [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {$mterm eq "SCD"} { return 1 }
  if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] || $mterm ne "A"} { return 0 }
  set output [[[$iterm getInst] findITerm X] getNet]
  if {$output eq "NULL"} { return 0 }
  foreach bterm [$output getBTerms] {
    if {![string match scan_out* [$bterm getName]]} { return 0 }
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![is_diode $load] && ![scan_only $load]} { return 0 }
  }
  return 1
}

proc scan_hops {net} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend hops $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm] && [scan_only $iterm]} { lappend hops $iterm }
  }
  return $hops
}

proc move_hop {hop net} {
  $hop disconnect
  $hop connect $net
}

# the flops that a net's scan path reaches next, through buffers
proc scan_targets {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} { lappend found "port$chain" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set mterm [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$mterm eq "SCD"} {
      lappend found $inst
    } elseif {$mterm eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_targets $output] }
    }
  }
  return $found
}

# the clock port behind a clock net, through the tree's buffers and the clock gates
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set source [driver_of $net]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    set pin [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set input [$inst findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

source $out/eco_edits.tcl

# dead logic: gates whose outputs lost their last load, back through their cones
set removed_cells {}
while {[llength $lost_loads]} {
  set name [lindex $lost_loads 0]
  set lost_loads [lrange $lost_loads 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set source [driver_of $net]
  if {$source eq "NULL"} continue
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || ![string match CORE* [$master getType]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend lost_loads [[$iterm getNet] getName] }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed_cells [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "dead cells removed [llength $removed_cells]"

# places: each new cell goes to the middle of the placed cells that it connects to, in rounds, so that
# cells joined only to other new cells follow them; clock, scan, reset and wide nets do not pull
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B CLK}} continue
    set others [$net getITerms]
    if {[llength $others] > 24} continue
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lappend points [$neighbour getLocation]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

set unplaced $added
for {set round 0} {$round < 6 && [llength $unplaced]} {incr round} {
  set waiting {}
  set located {}
  foreach inst $unplaced {
    set points [neighbours $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    lappend located [list $inst $x $y]
  }
  foreach item $located {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "no place found for [lmap inst $unplaced {$inst getName}]" }

# clocks: each new flop joins the nearest leaf of its own clock or clock gate with room under the
# fanout limit of 8, among them the spare sinks that the tree stage left
proc clock_leaves {net stop_at_gates} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {$master eq "sg13g2_slgcp_1" && !$stop_at_gates} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

set clock_report {}
foreach item $new_flops {
  lassign $item flop root
  lassign $root kind name
  if {$kind eq "gate"} {
    set net [[[find_inst $name] findITerm GCLK] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  lassign [$flop getLocation] x y
  set best {}
  foreach leaf [clock_leaves $net 1] {
    lassign $leaf leaf_net sinks
    if {$sinks >= 8} continue
    set points [lmap iterm [$leaf_net getITerms] {[$iterm getInst] getLocation}]
    set leaf_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set leaf_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $leaf_net $sinks] }
  }
  if {![llength $best]} { error "no leaf of $name has room for [$flop getName]" }
  lassign $best distance leaf_net sinks
  [$flop findITerm CLK] connect $leaf_net
  lappend clock_report [format "%s on %s (%d sinks before, %.0f um from their middle)" [$flop getName] \
    [$leaf_net getName] $sinks [expr {$distance / double($dbu)}]]
}

# scan: each new flop goes into a chain of its clock, after the nearest flop whose scan path leads
# to another flop, so that no chain gets a new end
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}

set scan_report {}
set domains [dict create]
foreach inst [scan_flops] {
  if {[lsearch -exact [lmap item $new_flops {lindex $item 0}] $inst] >= 0} continue
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}
foreach item $new_flops {
  set flop [lindex $item 0]
  set domain [clock_source [[$flop findITerm CLK] getNet]]
  lassign [$flop getLocation] x y
  set best {}
  foreach other [dict get $domains $domain] {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {[llength $best] && $distance >= [lindex $best 0]} continue
    set output [[$other findITerm Q] getNet]
    if {$output eq "NULL"} continue
    set hops [scan_hops $output]
    set targets [scan_targets $output]
    if {[llength $hops] != 1} continue
    if {[llength $targets] != 1 || [string match port* [lindex $targets 0]]} continue
    set best [list $distance $other [lindex $hops 0]]
  }
  if {![llength $best]} { error "no scan flop of $domain to follow [$flop getName]" }
  lassign $best distance previous hop
  [$flop findITerm SCD] connect [[$previous findITerm Q] getNet]
  [$flop findITerm SCE] connect [[$previous findITerm SCE] getNet]
  move_hop $hop [[$flop findITerm Q] getNet]
  dict lappend domains $domain $flop
  lappend scan_report [format "%s after %s (%.0f um)" [$flop getName] [$previous getName] \
    [expr {$distance / double($dbu)}]]
}

# chains traced from scan_in to scan_out, for the report and the flush check
set handle [open $out/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} { error "scan chain $chain forks or breaks after $length flops" }
    set target [lindex $targets 0]
    if {[string match port* $target]} {
      if {$target ne "port$chain"} { error "scan chain $chain ends on $target" }
      break
    }
    incr length
    set last $target
    set net [[$target findITerm Q] getNet]
  }
  puts $handle "$chain [clock_source [[$last findITerm CLK] getNet]] $length [$last getName]"
}
close $handle

# legal places for the new cells alone: every other cell is locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# routing of the changed nets
set cleared [clear_changed_wires $before]
puts "nets routed again $cleared"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
set antennas [route_and_repair_antennas $out eco $start_antennas]
write_db $out/eco_routed.odb

# region for timing repair: the new and changed cells and the cells on their nets
set handle [open $out/eco_region.txt w]
foreach inst $added { puts $handle [$inst getName] }
foreach name [lsort -unique $changed_insts] {
  if {[$block findInst $name] ne "NULL"} { puts $handle $name }
}
close $handle
set handle [open $out/eco_edit_report.txt w]
puts $handle "cells copied or created [llength $added]"
puts $handle "new flip-flops [llength $new_flops]"
puts $handle "dead cells removed [llength $removed_cells]"
puts $handle "nets routed again $cleared"
puts $handle "antenna violations after routing $antennas (start $start_antennas)"
foreach line $clock_report { puts $handle "clock $line" }
foreach line $scan_report { puts $handle "scan $line" }
foreach name $removed_cells { puts $handle "dead $name" }
close $handle

# timing on extracted wires, with constraints that now find the new registers too; the database
# is written first, because extraction drops the router's patches
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/eco_routed.spef
read_extracted $out/eco_routed.spef
write_corner_figures $out/eco_timing_routed.txt
