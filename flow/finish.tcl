source [file dirname [info script]]/corners.tcl
read_db $out/holdfixed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers

# fill without decap cells, whose Metal1 breaks M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/final.odb
write_def $out/final.def
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill $out/final.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/final_power.v
write_sdc $out/final.sdc

# timing on extracted wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
read_extracted $out/final.spef
# a typical copy as well, for the clock report and the hand-off views
exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $::wire_cap_scale typ] PF/" $out/final.spef > $out/final_typ.spef
write_timing_figures $out/final_timing.txt
# pins over their slew and load limits on the extraction, at the flow's corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
report_design_area

# layout and picture
set start [clock seconds]
exec $::env(PYTHON_EXE) $root/flow/stream.py damson_eq $out/final.def $out/final.gds >@ stdout 2>@ stderr
puts "stream [expr {[clock seconds] - $start}] s"
exec klayout -zz -r $root/flow/picture.py -rd gds=$out/final.gds -rd png=$out/layout.png >@ stdout 2>@ stderr
