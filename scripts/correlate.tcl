# the flow's timing of a final database at one corner and mode, on the flow's scaled extraction,
# for the correlation table against sign-off
# run as: CORNER=slow MODE=func DB=... SPEF=... OUT=file openroad -exit scripts/correlate.tcl
set ::corners [list $::env(CORNER)]
set ::env(FLOW_OUT) [file dirname [file normalize $::env(OUT)]]
source [file dirname [info script]]/../flow/corners.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $root/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_layers
read_extracted $::env(SPEF)
set handle [open $::env(OUT) w]
foreach check {max min} {
  foreach clock {clk_core clk_fe clk_apb} {
    set worst [find_timing_paths -path_group $clock -path_delay $check -group_path_count 1]
    if {![llength $worst]} {
      puts $handle [format "%s %s %s %s no paths" $::env(MODE) $::env(CORNER) [expr {$check eq "max" ? "setup" : "hold"}] $clock]
      continue
    }
    # a later search frees the paths of an earlier one
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set count 0
    foreach found [find_timing_paths -path_group $clock -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $found slack]}]
      incr count
    }
    puts $handle [format "%s %s %s %s wns %.3f tns %.3f failing %d" $::env(MODE) $::env(CORNER) \
      [expr {$check eq "max" ? "setup" : "hold"}] $clock $wns $tns $count]
  }
}
close $handle
