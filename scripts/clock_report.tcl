#!/usr/bin/env tclsh
# usage: scripts/clock_report.tcl [database [spef_prefix]]; defaults build/flow/final.odb and its own
# name, whose PREFIX_slow.spef, PREFIX_typ.spef and PREFIX_fast.spef hold each corner's extraction.
# Run by tclsh it starts one openroad session a mode and corner, each of which sources this file again.
set root [file normalize [file dirname [info script]]/..]
set corner_list {slow typ fast}
set mode_list {func shift}
set time_limit 900

# slew bound at every pin of the trees but the memories' clock pins, and the port registers'
# distance from the mean arrival
set pin_bounds {slow 0.230 typ 0.150 fast 0.150}
set port_skew_limit 0.5

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

# max_transition of every Liberty pin, and the library default under *
proc liberty_limits {files} {
  set limits [dict create]
  foreach file $files {
    set handle [open $file]
    set depth 0
    set cell ""
    set pin ""
    set pin_depth -1
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
        dict set limits * $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)} $line -> pin]} {
        set pin_depth $depth
      } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
    }
    close $handle
    if {$depth != 0} { fail "unbalanced braces in $file" }
  }
  if {![dict exists $limits *]} { fail "no default_max_transition in $files" }
  return $limits
}

# one mode and corner inside openroad: every pin of every clock tree into a table
if {[info commands read_db] ne ""} {
  lassign [split $::env(CLOCK_SCENE) :] mode corner
  set ::corners [list $corner]
  source $root/flow/corners.tcl
  read_db $::env(CLOCK_DB)
  read_spef -corner $corner $::env(CLOCK_SPEF)
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set limits [liberty_limits [list $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib \
    $sram_dir/lib/${sram_master}_[dict get $sram_views $corner].lib]]

  # drivers without extracted wires
  set unannotated [dict create]
  set listing $::env(CLOCK_TABLE).unannotated
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
  }
  close $handle

  set registers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }

  # registers on port paths: captures from the data inputs, launches to the outputs.
  # The clocks are asynchronous, so the search's note that they share no period is expected.
  suppress_message STA 1010
  set port_cells [dict create]
  set inputs [get_ports {fe_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  set outputs [get_ports {dec_* apb_prdata* apb_pready apb_pslverr scan_out*}]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 50 \
      -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  if {[dict size $port_cells] == 0} { fail "no register on a port path in $mode at the $corner corner" }

  set handle [open $::env(CLOCK_TABLE) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]

    # walk from the clock port through every cell whose output carries the clock
    set front {}
    foreach source [get_property $clock sources] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock $name has no net at its port" }
      if {[dict exists $unannotated [get_full_name $source]]} { fail "clock $name port net has no extracted wires" }
      lappend front [get_nets [[$bterm getNet] getName]]
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach pin [get_pins -quiet -of_objects $net] {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} continue
        dict set seen $pin_name 1
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set key $master/[get_property $pin lib_pin_name]
        set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits *]}]
        set at_port 0

        if {[get_property $pin direction] ne "input"} {
          set kind driver
          if {[dict exists $unannotated $pin_name]} { fail "clock net of $pin_name has no extracted wires" }
        } elseif {[string match RM_* $master]} {
          set kind memory
        } elseif {[dict exists $registers $pin_name]} {
          set kind register
          set at_port [dict exists $port_cells $cell_name]
        } else {
          set kind other
          foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
            if {[llength [get_property $output clocks]] == 0} continue
            # a load-balancing cell of the tree leaves its output open
            set next [get_nets -quiet -of_objects $output]
            if {[llength $next] == 0 || $next eq "NULL"} {
              set kind load
            } else {
              set kind tree
              lappend front $next
            }
          }
        }
        puts $handle [join [list $name $kind $pin_name $master $limit [get_property $pin slew_max] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $at_port] \t]
      }
    }
  }
  close $handle
  puts "SCENE DONE"
  exit 0
}

# clock-path limit of an SDC, or "" where it sets none
proc sdc_clock_limit {path} {
  set limit ""
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\s} $line]} continue
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
      fail "unparsed line in $path: $line"
    }
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  close $handle
  return $limit
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# driver: inputs
set database [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "$root/build/flow/final.odb"}]]
set prefix [file normalize [expr {$argc > 1 ? [lindex $argv 1] : [file rootname $database]}]]
foreach file [list $database $root/constraints/func.sdc $root/constraints/shift.sdc $root/flow/corners.tcl] {
  if {![file exists $file]} { fail "missing $file" }
}
foreach tool {openroad timeout} {
  if {[auto_execok $tool] eq ""} { fail "$tool not found" }
}

# each corner's SPEF carries that corner's wire capacitance scale, see flow/corners.tcl
set handle [open $root/flow/corners.tcl]
set text [read $handle]
close $handle
if {![regexp -line {^set ::wire_cap_scale \{([^\}]*)\}} $text -> wire_cap_scale]} { fail "no wire_cap_scale in flow/corners.tcl" }
foreach corner $corner_list {
  set spef($corner) ${prefix}_$corner.spef
  if {![file exists $spef($corner)]} { fail "missing $spef($corner)" }
  if {[file mtime $spef($corner)] < [file mtime $database]} { fail "$spef($corner) is older than $database" }
  set handle [open $spef($corner)]
  set unit ""
  for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
    regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit
  }
  close $handle
  if {![string is double -strict $unit] || abs($unit - [dict get $wire_cap_scale $corner]) > 1e-6} {
    fail "$spef($corner) has C_UNIT '$unit', the $corner corner's scale is [dict get $wire_cap_scale $corner]"
  }
}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "$root/build/checks/clock_report"}]
file mkdir $work
set start [clock seconds]

# one session a mode and corner: several corners in one session mix their latencies
foreach mode $mode_list {
  set sdc_limit($mode) [sdc_clock_limit $root/constraints/$mode.sdc]
  foreach corner $corner_list {
    set ::env(CLOCK_SCENE) $mode:$corner
    set ::env(CLOCK_DB) $database
    set ::env(CLOCK_SPEF) $spef($corner)
    set ::env(CLOCK_TABLE) $work/$mode.$corner.tsv
    set ::env(FLOW_THREADS) $threads
    file delete $work/$mode.$corner.tsv
    set log $work/$mode.$corner.log
    if {[catch {exec timeout $time_limit openroad -no_init -no_splash -exit -threads $threads [info script] >$log 2>@1}]} {
      puts [exec tail -20 $log]
      fail "openroad failed or ran past $time_limit s in $mode at the $corner corner, see $log"
    }
    set handle [open $log]
    set done 0
    foreach line [split [read $handle] \n] {
      if {$line eq "SCENE DONE"} { set done 1 }
      if {[regexp {^(\[ERROR|\[WARNING|Error|FAIL)} $line]} { fail "$mode $corner: $line" }
    }
    close $handle
    if {!$done || ![file exists $work/$mode.$corner.tsv]} { fail "no result from $mode at the $corner corner, see $log" }
  }
}

# figures by mode, corner and clock
set rows {}
set overs {}
set skewed {}
set others {}
set failures 0
set clocks_seen {}
foreach mode $mode_list {
  foreach corner $corner_list {
    set bound [dict get $pin_bounds $corner]
    set table [dict create]
    set handle [open $work/$mode.$corner.tsv]
    foreach line [split [string trimright [read $handle] \n] \n] {
      set fields [split $line \t]
      if {[llength $fields] != 9} { fail "unparsed line in $mode.$corner.tsv: $line" }
      lassign $fields clock kind pin master liberty slew early late at_port
      foreach value [list $liberty $slew $early $late] {
        if {![string is double -strict $value]} { fail "no slew or arrival at $pin in $mode at the $corner corner" }
      }
      set limit $liberty
      if {$sdc_limit($mode) ne ""} { set limit [expr {min($limit, $sdc_limit($mode))}] }
      if {$kind in {register tree driver}} { set limit [expr {min($limit, $bound)}] }
      dict lappend table $clock [list $kind $pin $slew $limit [expr {($early + $late) / 2}] $at_port]
      if {$slew > $limit} {
        lappend overs [list $mode $corner $clock $kind $pin [format %.1f [expr {$slew * 1000}]] [format %.0f [expr {$limit * 1000}]]]
      }
      if {$kind eq "other"} { lappend others "$mode $corner $clock $pin" }
    }
    close $handle
    if {[dict size $table] == 0} { fail "no clock tree in $mode at the $corner corner" }

    dict for {clock items} $table {
      lappend clocks_seen $clock
      set worst(tree) 0.0
      set worst(register) 0.0
      set worst(memory) 0.0
      set over 0
      set latencies {}
      set port_latencies {}
      set memory_latencies {}
      foreach item $items {
        lassign $item kind pin slew limit latency at_port
        set group [expr {$kind in {register memory} ? $kind : "tree"}]
        set worst($group) [expr {max($worst($group), $slew)}]
        if {$slew > $limit} { incr over }
        if {$kind eq "register"} { lappend latencies $latency }
        if {$at_port} { lappend port_latencies [list $pin $latency] }
        if {$kind eq "memory"} { lappend memory_latencies $latency }
      }
      if {[llength $latencies] == 0} {
        incr failures
        puts "$mode $corner $clock: no register on the tree"
        continue
      }
      set sorted [lsort -real $latencies]
      set insertion [mean $latencies]
      set port_skew 0.0
      foreach item $port_latencies {
        lassign $item pin latency
        set off [expr {abs($latency - $insertion)}]
        set port_skew [expr {max($port_skew, $off)}]
        if {$off > $port_skew_limit} { lappend skewed [list $mode $corner $clock $pin [format %.3f [expr {$latency - $insertion}]]] }
      }
      if {$over > 0 || $port_skew > $port_skew_limit} { incr failures }
      set lead -
      if {[llength $memory_latencies]} {
        set leads [lsort -real [lmap latency $memory_latencies {expr {$insertion - $latency}}]]
        set lead [format "%.2f..%.2f" [lindex $leads 0] [lindex $leads end]]
      }
      lappend rows [list $mode $corner $clock [llength $latencies] [llength $memory_latencies] [llength $items] \
        [format %.3f $insertion] [format %.3f [lindex $sorted 0]] [format %.3f [lindex $sorted end]] \
        [format %.3f [expr {[lindex $sorted end] - [lindex $sorted 0]}]] [llength $port_latencies] [format %.3f $port_skew] \
        $lead [format %.1f [expr {$worst(register) * 1000}]] [format %.0f [expr {$bound * 1000}]] \
        [format %.1f [expr {$worst(memory) * 1000}]] [format %.1f [expr {$worst(tree) * 1000}]] $over]
    }
  }
}
foreach clock {clk_core clk_fe clk_apb} {
  if {$clock ni $clocks_seen} { fail "no tree found for $clock" }
}

# report
set layout "%-5s %-4s %-8s %5s %4s %5s %6s %6s %6s %6s %5s %6s %10s %6s %5s %6s %6s %4s"
puts [format $layout mode corn clock regs mems pins insert min max skew port "port" "mem lead" "reg" bound "mem" "tree" over]
puts [format $layout "" "" "" "" "" "" ns ns ns ns regs "ns" ns ps ps ps ps pins]
foreach row $rows {
  puts [format $layout {*}$row]
}
puts ""
foreach item [lrange [lsort -real -decreasing -index 5 $overs] 0 19] { puts "slew over its limit: [join $item] ps" }
if {[llength $overs] > 20} { puts "slew over its limit: [expr {[llength $overs] - 20}] more" }
foreach item [lrange $skewed 0 19] { puts "port register off the mean arrival: [join $item] ns" }
foreach item [lrange $others 0 9] { puts "clock reaches a pin that is no register, memory or tree cell: $item" }
puts "insert: mean register clock latency, midway between early and late arrival; min, max and skew over every register"
puts "port: registers on port paths, their largest distance from the mean, limit $port_skew_limit ns"
puts "mem lead: mean register latency less the memory clock latency"
foreach mode $mode_list {
  puts "$mode.sdc clock-path max_transition: [expr {$sdc_limit($mode) eq "" ? "none" : "$sdc_limit($mode) ns"}]"
}
puts "limits: Liberty's max_transition and the SDC's clock-path limit at every pin, and at register, buffer and gate pins of the trees the bound of the corner"
puts "parasitics: ${prefix}_{[join $corner_list ,]}.spef; run time [expr {[clock seconds] - $start}] s"
if {$failures} { fail "$failures clock rows miss a slew or skew limit or have no register" }
puts "PASS clock_report"
