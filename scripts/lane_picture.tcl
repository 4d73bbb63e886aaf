# one lane's cells by unit over the floorplan, as a list for scripts/lane_picture.py
# run as: LANE=3 DB=build/flow/place.odb OUT=file openroad -exit scripts/lane_picture.tcl
set root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_OUT) [file dirname [file normalize $::env(OUT)]]
source $root/flow/setup.tcl
source $root/flow/guide.tcl
read_db $::env(DB)
read_sdc $root/constraints/func.sdc
set lane $::env(LANE)
set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.1f [expr {$value / $::dbu}]]
}

set handle [open $::env(OUT) w]
set die [$block getDieArea]
puts $handle "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $handle "memory [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle "region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# registers by name, gates by the cone they feed, the first unit found wins
set units {
  adder   {u_mul_[iq][iq]\.product}
  rows    {u_mul_[iq][iq]\.(sum_q|carry_q)}
  operand {\.(operand|coefficient_[iq])\[}
  update  {\.(delta_|negate_|write_back_)}
  coef    {\.capture_[iq]\[}
  bank    {\.(capture_data|capture_info|data_a_|data_b_)}
  relay   {\.relay_data}
  acc     {\.(acc_|sum_)}
}
set prefix "u_lane\\\[$lane\\\]\\.u_unit"
set by_unit [dict create]
set placed [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![is_register $inst]} continue
  set name [plain_name $inst]
  if {![regexp "^$prefix" $name]} continue
  set unit other
  foreach {candidate pattern} $units {
    if {[regexp $pattern $name]} {
      set unit $candidate
      break
    }
  }
  dict lappend by_unit $unit $cell
  lassign [$inst getLocation] x y
  puts $handle "register $unit [um $x] [um $y]"
  dict set placed [$inst getName] 1
}
foreach unit [concat [dict keys $units] other] {
  if {![dict exists $by_unit $unit]} continue
  foreach {name inst} [comb_cone [data_pins [dict get $by_unit $unit]]] {
    if {[dict exists $placed $name]} continue
    dict set placed $name 1
    lassign [$inst getLocation] x y
    puts $handle "cell $unit [um $x] [um $y]"
  }
}
close $handle
