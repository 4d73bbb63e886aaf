#!/usr/bin/env tclsh
# usage: scripts/check_abstract.tcl LEF
set keepout {0 0 300 300}
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set signal_layers {Metal2 Metal3 Metal4 Metal5}

proc fail {message} {
  puts "FAIL abstract: $message"
  exit 1
}

if {$argc != 1} { fail "usage: check_abstract.tcl LEF" }
set path [lindex $argv 0]
if {![file exists $path]} { fail "missing $path" }
set handle [open $path]
set lines [split [read $handle] \n]
close $handle

# statements of the abstract, and the shapes under each pin and under OBS
set size {}
set pins [dict create]
set uses [dict create]
set obstructions [dict create]
set owner ""
set layer ""
set number {[-+]?[0-9]*\.?[0-9]+}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|DIRECTION|SHAPE|ANTENNA\S*) } $line]} continue
  if {$line in {UNITS {END UNITS} {END LIBRARY} PORT END}} continue
  if {[regexp {^MACRO (\S+)$} $line]} continue
  if {[regexp "^SIZE ($number) BY ($number) ;$" $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $line -> owner]} {
    dict set pins $owner {}
  } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
    if {$owner eq "" || $owner eq "OBS"} { fail "USE outside a pin: $line" }
    dict set uses $owner $use
  } elseif {[regexp {^END (\S+)$} $line -> name]} {
    if {$name eq $owner} { set owner "" }
  } elseif {$line eq "OBS"} {
    set owner OBS
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
    if {$owner eq ""} { fail "LAYER outside a pin or OBS: $line" }
  } elseif {[regexp "^RECT +($number) +($number) +($number) +($number) ;$" $line -> x1 y1 x2 y2]} {
    if {$owner eq "" || $layer eq ""} { fail "RECT outside a pin or OBS: $line" }
    set box [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    if {$owner eq "OBS"} {
      dict lappend obstructions $layer [lrange $box 1 end]
    } else {
      dict lappend pins $owner $box
    }
  } else {
    fail "unparsed line: $line"
  }
}
if {[llength $size] != 2} { fail "no SIZE" }
if {[dict size $pins] == 0} { fail "no pin" }

set wrong {}
lassign $keepout kx1 ky1 kx2 ky2

# keep-out: no pin and no obstruction on any layer
dict for {pin boxes} $pins {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$x1 < $kx2 && $y1 < $ky2 && $x2 > $kx1 && $y2 > $ky1} { lappend wrong "pin $pin on $layer in the keep-out" }
  }
}
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < $kx2 && $y1 < $ky2 && $x2 > $kx1 && $y2 > $ky1} { lappend wrong "obstruction on $layer in the keep-out ($box)" }
  }
}

# obstructions: the outline less the keep-out on the block's layers, none on TopMetal2
lassign $size width height
set expected [expr {$width * $height - ($kx2 - $kx1) * ($ky2 - $ky1)}]
foreach layer $obstructed {
  set area 0.0
  foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  if {abs($area - $expected) > 1.0} { lappend wrong [format "obstruction on %s covers %.0f um2, outline less keep-out %.0f" $layer $area $expected] }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $obstructed} { lappend wrong "obstruction on $layer" }
}

# pins on their layers: supplies on TopMetal1, signals on Metal2 to Metal5
set supplies 0
dict for {pin boxes} $pins {
  if {[llength $boxes] == 0} { lappend wrong "pin $pin has no shape" }
  set use [expr {[dict exists $uses $pin] ? [dict get $uses $pin] : "SIGNAL"}]
  set allowed [expr {$use in {POWER GROUND} ? "TopMetal1" : $signal_layers}]
  if {$use in {POWER GROUND}} { incr supplies }
  foreach box $boxes {
    if {[lindex $box 0] ni $allowed} { lappend wrong "pin $pin ($use) on [lindex $box 0]" }
  }
}
if {$supplies != 2} { lappend wrong "$supplies supply pins, expected VDD and VSS" }

if {[llength $wrong]} {
  foreach item [lrange $wrong 0 9] { puts "  $item" }
  fail "[llength $wrong] faults in $path"
}
puts "PASS abstract: [dict size $pins] pins on their layers, obstructions on [join $obstructed {, }] outside the 300 x 300 um keep-out, none on TopMetal2"
