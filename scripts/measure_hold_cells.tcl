set level $::env(MEASURE_LEVEL)
set database $::env(MEASURE_DB)
set pattern $::env(MEASURE_HOLD_CELLS)
set table [expr {[info exists ::env(MEASURE_TABLE)] ? $::env(MEASURE_TABLE) : ""}]
set budget_pct 10.0
# The functional session classifies every hold cell and hands on the cells that lie on no functional hold path;
# the scan-shift session classifies those and reports. MEASURE_CARRY names the file between the two.
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set carry [expr {[info exists ::env(MEASURE_CARRY)] ? $::env(MEASURE_CARRY) : ""}]
if {$table eq "" && !($mode eq "func" && $carry ne "")} {
  puts "measure_hold_cells $level: FAIL, no MEASURE_TABLE for the report"
  exit 1
}
if {[lsearch {func shift} $mode] < 0} {
  puts "measure_hold_cells $level: FAIL, unknown mode $mode"
  exit 1
}
if {![file exists $database]} {
  puts "measure_hold_cells $level: FAIL, no database at $database"
  exit 1
}

# fast corner, scan paths timed beside the functional ones
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_CORNER) fast
set ::env(FLOW_OUT) [file dirname $database]
set ::env(BDF_SCAN_FREE) 1
source flow/load.tcl
set_thread_count 4
read_db $database
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# the functional session's classes, in the scan-shift session
set carried {}
if {$mode eq "shift"} {
  if {$carry eq "" || [catch {open $carry} stream]} {
    puts "measure_hold_cells $level: FAIL, no functional classes to carry ($carry)"
    exit 1
  }
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
      puts "measure_hold_cells $level: FAIL, unparsed line in $carry: $line"
      exit 1
    }
    dict set carried {*}$line
  }
  close $stream
}

# standard-cell area and the hold cells among it
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  # a buffer inserted inside a module gets the module's name ahead of its own
  if {[string match $pattern [lindex [split [$inst getName] /] end]]} {
    lappend hold_cells [list $inst $area]
  }
}
if {$cell_area == 0} {
  puts "measure_hold_cells $level: FAIL, no standard cell in $database"
  exit 1
}

# A cell counts once, under the first cause that one of its hold paths has. A cell on no timed hold path counts
# as other.
set causes {crossing macro_pin scan_chain other}
foreach cause $causes {
  set cause_count($cause) 0
  set cause_area($cause) 0.0
}
proc path_cause {path checked} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set crossing [expr {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]}]
  # A functional hold path between clocks is a crossing. A path between the trees that only scan shift checks
  # is judged as scan shift sees it, so that a chain's hop between the trees counts as scan chain.
  if {$crossing && $::mode eq "func" && $checked} {
    return 0
  }
  set names {}
  foreach pin [list $start $end] {
    set name [get_full_name $pin]
    # a port's name has no divider
    set ref [expr {[string first / $name] < 0 ? "" : [get_property [get_cells -of_objects $pin] ref_name]}]
    lappend names $name $ref
  }
  lassign $names start_name start_ref end_name end_ref
  if {[string match RM_IHPSG13_* $start_ref] || [string match RM_IHPSG13_* $end_ref]} {
    return 1
  }
  if {[string match */SCD $end_name] || [string match sg13g2_dllrq* $start_ref] || [string match sg13g2_dllrq* $end_ref]
      || [string match scan_in* $start_name] || [string match scan_out* $end_name] || [string match */scan_in* $end_name]} {
    return 2
  }
  return [expr {$crossing ? 0 : 3}]
}

# more than the endpoints of either level
set endpoint_limit 100000
set untimed 0
set by_setup 0
set ranks {}
foreach entry $hold_cells {
  lassign $entry inst cell_size
  set output [$inst getFirstOutput]
  set rank 3
  set name [$inst getName]
  if {$mode eq "shift" && ![dict exists $carried $name]} {
    puts "measure_hold_cells $level: FAIL, $name has no functional class in $carry"
    exit 1
  }
  if {$mode eq "shift" && [dict get $carried $name] >= 0} {
    # classed in the functional session
    set rank [dict get $carried $name]
  } elseif {$output eq "NULL"} {
    incr untimed
    dict set ranks $name -1
  } else {
    # the worst path to every endpoint that the cell reaches, so that no cause hides behind worse paths
    set paths [find_timing_paths -through [get_pins [$inst getName]/[[$output getMTerm] getName]] \
      -path_delay min -group_path_count $endpoint_limit -endpoint_path_count 1]
    set checked 1
    if {![llength $paths] && $mode eq "func"} {
      # a path between the trees that the functional mode bounds with a maximum delay and does not check for
      # hold, but scan shift, with one clock on both trees, does
      set paths [find_timing_paths -through [get_pins [$inst getName]/[[$output getMTerm] getName]] \
        -path_delay max -group_path_count $endpoint_limit -endpoint_path_count 1]
      set checked 0
      if {[llength $paths]} {
        incr by_setup
      }
    }
    if {![llength $paths]} {
      incr untimed
      dict set ranks $name -1
    } else {
      dict set ranks $name 3
    }
    foreach path $paths {
      set rank [expr {min($rank, [path_cause $path $checked])}]
    }
    if {[llength $paths]} {
      dict set ranks $name $rank
    }
  }
  set cause [lindex $causes $rank]
  incr cause_count($cause)
  set cause_area($cause) [expr {$cause_area($cause) + $cell_size}]
}

if {$mode eq "func" && $carry ne ""} {
  set stream [open $carry w]
  puts $stream "# generated by scripts/measure_hold_cells.tcl in the functional session"
  dict for {name rank} $ranks {
    puts $stream [list $name $rank]
  }
  close $stream
  puts "measure_hold_cells $level: functional session, $by_setup hold cells classed by their functional setup path, $untimed of [llength $hold_cells] on no functional path"
  exit 0
}

# table
set hold_area 0.0
foreach cause $causes {
  set hold_area [expr {$hold_area + $cause_area($cause)}]
}
set lines [list [format "%-12s %7s %12s %9s" cause cells "area um2" "% area"]]
foreach cause [concat $causes total] {
  if {$cause eq "total"} {
    set cells [llength $hold_cells]
    set size $hold_area
  } else {
    set cells $cause_count($cause)
    set size $cause_area($cause)
  }
  lappend lines [format "%-12s %7d %12.1f %9.2f" [string map {_ " "} $cause] $cells $size [expr {100.0 * $size / $cell_area}]]
}
set stream [open $table w]
puts $stream "Generated by scripts/measure_hold_cells.tcl"
puts $stream [format "Hold cells of %s (%s) in %s, against %.0f um2 of standard cells, limit %g%%" $level $pattern \
  $database $cell_area $budget_pct]
puts $stream ""
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$untimed} {
  puts "note: $untimed hold cells lie on no timed hold path in either mode and count as other"
}

set share [expr {100.0 * $hold_area / $cell_area}]
foreach cause $causes {
  puts [format "FIGURE hold_%s_um2 %.1f" $cause $cause_area($cause)]
}
puts [format "FIGURE hold_cells %d" [llength $hold_cells]]
puts [format "FIGURE hold_area_um2 %.1f" $hold_area]
puts [format "FIGURE hold_area_pct %.3f" $share]
if {$share >= $budget_pct} {
  puts [format "MISS hold cells take %.2f%% of the standard-cell area, under %.0f%% allowed" $share $budget_pct]
  puts "measure_hold_cells $level: FAIL"
  exit 1
}
puts "measure_hold_cells $level: PASS"
