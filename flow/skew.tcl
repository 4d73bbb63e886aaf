# useful skew at the capture side of setup misses that sizing leaves: a lane's pass-control
# registers sit behind the clk_second gate and launch 0.27 to 0.55 ns after the accumulators'
# capture (r13 and the sizing rounds), and their 6 ns of carry logic has no cell left to size.
# A capture register whose own paths out have room takes a buffer of its own on its clock pin,
# one at a time until the miss is met or the room is spent; hold repair follows
proc capture_register {path} {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  set clock {}
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate lib_pin_name] eq "CLK"} { lappend clock $candidate }
  }
  if {[llength $clock] != 1} { return "" }
  list $cell $clock
}

proc room_after {cell} {
  set worst 1e9
  foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1 -scenes slow] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc useful_skew {margin limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delayed 0
  set done {}
  for {set round 0} {$round < $limit} {incr round} {
    # names and slacks first: a path object does not survive a change of the netlist
    set misses {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin -scenes slow] {
      set found [capture_register $path]
      if {$found eq ""} continue
      lappend misses [list [get_full_name [lindex $found 0]] [get_full_name [lindex $found 1]] \
        [get_property $path slack]]
    }
    set changed 0
    foreach miss $misses {
      lassign $miss name clock_name slack
      set cell [sta::find_instance $name]
      set clock [sta::find_pin $clock_name]
      if {[dict exists $done $name]} continue
      set room [room_after $cell]
      # a buffer adds about 0.1 ns at slow; the paths out must keep that and the margin
      if {$room < 0.1 + 2 * $margin} {
        dict set done $name 1
        puts "skew: $name needs [format %.3f [expr {-$slack}]] ns, has [format %.3f $room] ns after it"
        continue
      }
      set iterm [sta::sta_to_db_pin $clock]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 5.0}]] \
        -buffer_name skew_$delayed -net_name skew_net_$delayed
      [$iterm getNet] setSigType CLOCK
      puts "skew: $name at [format %.3f $slack] ns, [format %.3f $room] ns after it, one buffer"
      incr delayed
      incr changed
    }
    if {!$changed} break
  }
  return $delayed
}
