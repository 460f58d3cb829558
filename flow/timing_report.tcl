proc timing_report {file {parasitics placement}} {
  file mkdir [file dirname $file]
  set report [open $file w]
  puts $report "corners $::corners, derate early 0.95 late 1.05, parasitics from $parasitics\n"
  puts $report [format "%-10s %-6s %10s %10s %10s" clock check "WNS (ns)" "TNS (ns)" violating]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  foreach clock $clocks {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_group $clock -path_delay $delay]
      set worst [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
      set total 0.0
      set count 0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr count
      }
      puts $report [format "%-10s %-6s %10.3f %10.3f %10d" $clock $check $worst $total $count]
      puts [format "timing: %s %s WNS %.3f ns, TNS %.3f ns, %d endpoints" $clock $check $worst $total $count]
    }
  }
  puts $report ""
  close $report
  foreach clock $clocks {
    foreach delay {max min} {
      report_checks -path_group $clock -path_delay $delay -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $file
    }
  }
}
