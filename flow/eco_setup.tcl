set corners {slow typ fast}
source [file dirname [info script]]/corners.tcl
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# worst and total negative slack per clock, setup and hold at every corner
proc write_corner_figures {path} {
  set handle [open $path w]
  foreach corner $::corners {
    foreach check {max min} {
      foreach clock {clk_core clk_fe clk_apb} {
        set worst [find_timing_paths -scenes $corner -path_group $clock -path_delay $check -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set tns 0.0
        set count 0
        foreach found [find_timing_paths -scenes $corner -path_group $clock -path_delay $check \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set tns [expr {$tns + [get_property $found slack]}]
          incr count
        }
        set line [format "%s %s %s wns %.3f tns %.3f failing %d" \
          [expr {$check eq "max" ? "setup" : "hold"}] $corner $clock $wns $tns $count]
        puts $handle $line
        puts $line
      }
    }
  }
  close $handle
}

# each net's pins, their places and cells, so that only changed nets lose their wires; a resized
# cell's pins lie elsewhere, so its nets count as changed
proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set found [$net getName] [signature $net] }
  }
  return $found
}

proc clear_changed_wires {before} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr cleared
  }
  return $cleared
}

proc set_route_adjustments {} {
  foreach {layer adjustment} {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# detailed route, then antennas while there are more than the start had: each round of
# diodes reroutes the nets that got them
proc route_and_repair_antennas {out name baseline} {
  set start [clock seconds]
  detailed_route -output_drc $out/${name}_drc.rpt -verbose 1
  puts "detailed route [expr {[clock seconds] - $start}] s"
  set rounds 0
  while {[check_antennas -report_file $out/${name}_antennas.txt] > $baseline && $rounds < 2} {
    incr rounds
    set start [clock seconds]
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
    detailed_route -output_drc $out/${name}_drc.rpt -verbose 1
    puts "antenna round $rounds [expr {[clock seconds] - $start}] s"
  }
  return [check_antennas -report_file $out/${name}_antennas.txt]
}
