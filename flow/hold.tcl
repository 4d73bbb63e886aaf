source [file dirname [info script]]/corners.tcl
# hold misses left by the repair rounds, mended on the routed database as a scripted change.
# repair_timing -hold judges a net that its round changed on estimates, and in run r27 it left
# one scan hop at -0.014 ns on the fast corner's extraction through rounds 1 to 4 while it read
# the endpoint as met. Here each endpoint below HOLD_FIND on the last round's extraction gets a
# cell of its own in front of it, the smallest that brings it to HOLD_TARGET on estimates with
# its setup slack kept; then only the new cells are placed and only their nets routed again.
# With no such endpoint the database is written unchanged.
set from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "repaired4"}]
set to [expr {[info exists ::env(HOLD_TO)] ? $::env(HOLD_TO) : "holdfixed"}]
set find_below 0.01
set target 0.05
# setup slack that a hold cell must leave, the margin of the repair rounds' setup passes
set setup_keep 0.1
# from the fastest: an sg13g2_buf_1 read -0.032 ns where the miss was -0.014 ns, as its driver's
# net lost its extracted wire for an estimate, so delay cells follow
set candidates {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

read_db $out/$from.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
read_extracted $out/$from.spef
write_timing_figures $out/${to}_before_timing.txt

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
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) 1
}

foreach {layer adjustment} {Metal2 0.45 Metal3 0.2 Metal4 0.15 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc worst_slack {pin check scenes} {
  set worst 1e9
  foreach scene $scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay $check -to $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# endpoints in the order of their names, so that the cells' names and places repeat
set misses {}
foreach corner $::corners {
  foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $find_below] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
}
set misses [lsort -unique $misses]
set count 0
foreach name $misses {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "hold: no database pin for $name" }
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    puts "hold miss on a clock pin left: $name"
    continue
  }
  set hold_before [worst_slack $pin min $::corners]
  set setup_before [worst_slack $pin max slow]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $candidates 0] -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_fix_${count}_ -net_name hold_fix_net_${count}_
  set cell [[[$iterm getNet] getFirstOutput] getInst]
  set cell_name [$cell getName]
  if {![string match hold_fix_${count}_* $cell_name]} { error "hold: $name is driven by $cell_name, not the new cell" }
  # the first candidate that reaches the target with setup kept; else the one that comes nearest
  set chosen ""
  set best ""
  set best_hold -1e9
  foreach master $candidates {
    replace_cell $cell_name $master
    set hold [worst_slack $pin min $::corners]
    set setup [worst_slack $pin max slow]
    puts [format "hold: %s %s hold %.4f setup %.4f" $name $master $hold $setup]
    if {$setup < $setup_keep && $setup < $setup_before} break
    if {$hold >= $target} {
      set chosen $master
      break
    }
    if {$hold > $best_hold} {
      set best $master
      set best_hold $hold
    }
  }
  if {$chosen eq ""} { set chosen $best }
  if {$chosen eq ""} { error "hold: no cell in front of $name keeps its setup slack" }
  replace_cell $cell_name $chosen
  puts [format "hold mended: %s %.4f to %.4f ns with %s %s (setup %.4f to %.4f ns)" $name $hold_before \
    [worst_slack $pin min $::corners] $chosen $cell_name $setup_before [worst_slack $pin max slow]]
  incr count
}
puts "hold cells placed $count"

# nothing to mend: the database and its extraction go on unchanged
if {$count == 0} {
  write_db $out/$to.odb
  file copy -force $out/$from.spef $out/$to.spef
  write_timing_figures $out/${to}_timing.txt
  exit
}

# only the new cells move: the others are locked around the legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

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

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$to.spef
read_extracted $out/$to.spef
write_timing_figures $out/${to}_timing.txt
report_design_area
