# the reference pins are chosen with every corner loaded, nearest the mean arrival at all three
set ::corners {slow typ fast}
source [file dirname [info script]]/corners.tcl
set handoff $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff
read_db $out/final.odb
foreach corner $::corners {
  read_spef -corner $corner $out/final_$corner.spef
}
set ::clock_tree_built 1
set committed $root/constraints/$mode.sdc
read_sdc $committed

# the committed constraints with each variable written out: port budgets get the
# reference pin of their clock, object lists their query
set handle [open $committed]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
# the text of a line outside braces, where a dollar sign would still be read as a variable
proc unbraced {line} {
  set depth 0
  set text ""
  foreach char [split $line ""] {
    if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { incr depth -1 } elseif {$depth == 0} { append text $char }
  }
  return $text
}

set values [dict create]
set written {}
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    lappend written "# the layout's clock trees are built"
    lappend written "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    lassign [at_mean_arrival $clock] -> clock_name -> pin
    dict set values $name "-clock \[get_clocks $clock_name\] -reference_pin \[get_pins {[get_full_name $pin]}\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> name query]} {
    dict set values $name $query
    continue
  }
  if {[regexp {^\s*set\s} $line]} { error "unhandled variable in $committed: $line" }
  dict for {name value} $values {
    set escaped [string map {\\ \\\\ & \\&} $value]
    regsub -all "\\{\\*\\}\\\$$name\\M" $line $escaped line
    regsub -all "\\\$$name\\M" $line $escaped line
  }
  if {![string match "#*" [string trim $line]] && [regexp {\$} [unbraced $line]]} {
    error "unresolved variable in $committed: $line"
  }
  lappend written $line
}
set handle [open $handoff/$mode.sdc w]
puts $handle [join $written \n]
close $handle
puts "handoff: $mode.sdc with [dict size $values] variables written out"
