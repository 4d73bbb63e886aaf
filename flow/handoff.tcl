# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set ::corners [list $::env(HANDOFF_CORNER)]
source [file dirname [info script]]/corners.tcl
set handoff $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $work
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get $cell_views $corner]
read_db $out/final.odb
read_spef -corner $corner $out/final_$corner.spef

# the model is timed on the hand-off constraints without the driving cell, which would enter every arc of the clock port
set handle [open $handoff/func.sdc]
set constraints [read $handle]
close $handle
set handle [open $work/liberty_$corner.sdc w]
foreach line [split $constraints \n] {
  if {![string match "set_driving_cell*" $line]} { puts $handle $line }
}
close $handle
read_sdc $work/liberty_$corner.sdc

# scan ports keep their arcs in the model
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name damson_eq_$corner_name -cell_name damson_eq $handoff/damson_eq_$corner_name.lib
