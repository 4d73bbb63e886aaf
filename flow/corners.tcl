set root [file normalize [file dirname [info script]]/..]
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "$root/build/flow"}]
file mkdir $out
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef

# the memories have no -40 C view, so the fast corner takes their -55 C one
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists ::corners]} { set ::corners {slow fast} }
define_corners {*}$::corners
foreach corner $::corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  read_liberty -corner $corner $sram_dir/lib/${sram_master}_[dict get $sram_views $corner].lib
}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOW_SDC names the functional constraints that match an older database
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$root/constraints/func.sdc"}]

proc read_constraints {} {
  read_sdc $::sdc
  # the scan enable stays free in the flow, so that shift paths get hold repair too
  unset_case_analysis [get_ports scan_en]
}

# sign-off extracts once and scales wire capacitance by corner (slow 1.12, fast 0.88), so the
# flow's estimates and extractions take the same factors, or repair sees 0.45 ns less than sign-off
set ::wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_layers {} {
  global platform
  source $platform/setRC.tcl
  set handle [open $platform/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $::corners {
    set scale [dict get $::wire_cap_scale $corner]
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} continue
      set words [regexp -inline -all {\S+} $line]
      set at [lsearch -exact $words -capacitance]
      if {$at < 0} continue
      lset words [expr {$at + 1}] [expr {$scale * [lindex $words [expr {$at + 1}]]}]
      {*}$words -corner $corner
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# one scaled copy of an extraction for each corner
proc read_extracted {spef} {
  foreach corner $::corners {
    set scaled [file rootname $spef]_$corner.spef
    set scale [dict get $::wire_cap_scale $corner]
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
  check_annotation $spef
}

# an extraction that leaves a driver joined to only part of its loads has read a routed net as
# open (run r17: a connected wire where five shapes meet), and every later timing of that net is
# wrong: stop the stage. Drivers with no parasitics at all are unused outputs and tie nets
proc check_annotation {spef} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "extraction check: no count of partially annotated drivers for $spef"
  }
  if {$partial > 0} {
    set start [string first "partially unannotated drivers" $report]
    puts [string range $report [string last "Found" $report $start] end]
    error "extraction check: $partial drivers of $spef reach only part of their loads (open in the extraction)"
  }
  puts "extraction check: every extracted driver of [file tail $spef] reaches all its loads"
}

# worst and total negative slack per clock: setup at the slow corner, hold at both
proc write_timing_figures {path} {
  set handle [open $path w]
  foreach {check corner} {max slow min slow min fast} {
    if {$corner ni $::corners} continue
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
  close $handle
}
