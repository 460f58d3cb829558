proc timing_report {file} {
  file mkdir [file dirname $file]
  set report [open $file w]
  puts $report "corner slow_1p08V_125C, derate early 0.95 late 1.05, parasitics from placement\n"
  puts $report [format "%-10s %10s %10s %10s" clock "WNS (ns)" "TNS (ns)" violating]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  foreach clock $clocks {
    set worst [find_timing_paths -path_group $clock -path_delay max]
    set worst [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "nan"}]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr count
    }
    puts $report [format "%-10s %10.3f %10.3f %10d" $clock $worst $total $count]
    puts [format "timing: %s WNS %.3f ns, TNS %.3f ns, %d endpoints" $clock $worst $total $count]
  }
  puts $report ""
  close $report
  foreach clock $clocks {
    report_checks -path_group $clock -path_delay max -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 >> $file
  }
}
