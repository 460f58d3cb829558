# One line a flop: clock, triggering edge, clock pin and its arrival less the edge's time, in ns. Latches, clock
# gates and macros are left out, and a flop that no clock reaches is written with the clock "none".
proc write_arrivals {path} {
  set domain {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [$clock waveform]
    foreach edge {rise fall} time $waveform {
      foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        dict set domain [get_full_name $pin] [list $name $edge [sta::time_sta_ui $time]]
      }
    }
  }

  set stream [open $path w]
  set count 0
  foreach cell [get_cells -hierarchical *] {
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set name [get_full_name $pin]
      incr count
      if {![dict exists $domain $name]} {
        puts $stream "none - $name -"
        continue
      }
      lassign [dict get $domain $name] clock edge time
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        puts $stream "$clock $edge $name -"
        continue
      }
      puts $stream [format "%s %s %s %.4f" $clock $edge $name [expr {$arrival - $time}]]
    }
  }
  close $stream
  puts "arrivals: $count flop clock pins written to $path"
}
