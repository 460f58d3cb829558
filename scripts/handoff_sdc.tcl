source flow/load.tcl
read_db $::env(FLOW_DB)
source flow/setup.tcl
set_thread_count 4
set sdc $::env(FLOW_SDC)
set mode [lindex [split [file tail $sdc] .] 1]
set spef $::env(FLOW_SPEF)
set handoff $::env(HANDOFF_SDC)
set port_table $::env(HANDOFF_PORTS)
set model_sdc $::env(HANDOFF_MODEL_SDC)

# constraints as sign-off reads them
# The SPEF goes in ahead of the SDC, so that the port budgets pick their reference registers on extracted wires,
# and again after it, because a later set_load does not reach the reduced nets.
read_spef $spef

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_operating_conditions
  set_driving_cell set_drive set_input_transition set_load set_case_analysis set_disable_timing
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path group_path
  set_max_transition set_max_capacitance set_max_fanout set_ideal_network set_data_check
}
set recorded {}
set depth 0

# Each SDC command is kept as the timer received it, variables and conditions resolved, so that the hand-off
# needs neither the environment nor the sign-off tools' procedures. Commands that an SDC command calls in turn are
# left out.
proc record_enter {command op} {
  if {$::depth == 0} {
    lappend ::recorded $command
  }
  incr ::depth
}

proc record_leave {command code result op} {
  incr ::depth -1
}

foreach command $sdc_commands {
  trace add execution $command enter record_enter
  trace add execution $command leave record_leave
}
set ::clock_tree_built 1
source $sdc
foreach command $sdc_commands {
  trace remove execution $command enter record_enter
  trace remove execution $command leave record_leave
}
read_spef $spef

# clock latency of a reference pin, at its early or late arrival
proc reference_latency {pin clock edge side} {
  set clocks {}
  foreach object [get_property $pin clocks] {
    lappend clocks [get_full_name $object]
  }
  if {$clocks ne $clock} {
    error "[get_full_name $pin] is clocked by {$clocks}, not by $clock alone"
  }
  set arrival [get_property $pin arrival_${side}_$edge]
  return [expr {$arrival - [[sta::find_clock $clock] time $edge]}]
}

# clocks renamed in the model's SDC
set clock_names {}

proc object_list {handles} {
  set groups {}
  foreach handle $handles {
    if {![regexp {_p_(\w+)$} $handle -> type]} {
      error "unknown object $handle"
    }
    set name [get_full_name $handle]
    if {$type eq "Clock" && [dict exists $::clock_names $name]} {
      dict lappend groups $type {*}[dict get $::clock_names $name]
    } else {
      dict lappend groups $type $name
    }
  }
  set words {}
  dict for {type names} $groups {
    switch $type {
      Port { set getter get_ports }
      Pin { set getter get_pins }
      Instance { set getter get_cells }
      Net { set getter get_nets }
      Clock { set getter get_clocks }
      LibertyCell { set getter get_lib_cells }
      LibertyPort { set getter get_lib_pins }
      default { error "no SDC query for objects of type $type" }
    }
    lappend words "\[$getter [list $names]\]"
  }
  if {[llength $words] == 1} {
    return [lindex $words 0]
  }
  return "\[list [join $words]\]"
}

proc sdc_word {word} {
  if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_\w+$} [lindex $word 0]]} {
    return [object_list $word]
  }
  if {$word eq ""} {
    return "{}"
  }
  if {$word eq [current_design]} {
    return {[current_design]}
  }
  return [list $word]
}

# A budget against a reference register becomes a plain delay on the clock. The timer takes that register's late
# arrival for the maximum and its early arrival for the minimum, later for an input and earlier for an output.
proc resolve_reference {words} {
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    return [list $words {}]
  }
  set pin [lindex $words [expr {$index + 1}]]
  set words [lreplace $words $index [expr {$index + 1}]]
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
    set clock [get_full_name $clock]
  }
  set edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set value_index -1
  for {set i 1} {$i < [llength $words] - 1} {incr i} {
    if {[string is double -strict [lindex $words $i]] && [lindex $words [expr {$i - 1}]] ni {-clock}} {
      set value_index $i
    }
  }
  if {$value_index < 0} {
    error "no delay value in [lindex $words 0]"
  }
  set budget [lindex $words $value_index]
  set sign [expr {[lindex $words 0] eq "set_output_delay" ? -1 : 1}]
  set resolved {}
  set notes {}
  foreach side $sides {
    set latency [reference_latency $pin $clock $edge $side]
    set side_words [list [lindex $words 0] -$side]
    for {set i 1} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {$i == $value_index} {
        lappend side_words [format %.4f [expr {$budget + $sign * $latency}]]
      } elseif {$word ni {-max -min}} {
        lappend side_words $word
      }
    }
    lappend resolved $side_words
    lappend notes [format "%s %.3f" $side $latency]
  }
  set note [format "# %s ns against %s at %s (latency %s)" $budget $clock [get_full_name $pin] [join $notes ", "]]
  return [list $resolved $note]
}

proc command_text {words} {
  set text [lindex $words 0]
  foreach word [lrange $words 1 end] {
    append text " [sdc_word $word]"
  }
  return $text
}

set lines {}
foreach command $recorded {
  lassign [resolve_reference $command] resolved note
  if {$note ne ""} {
    lappend lines $note
  } else {
    set resolved [list $command]
  }
  foreach words $resolved {
    lappend lines [command_text $words]
  }
}

set stream [open $handoff w]
puts $stream "# generated by scripts/handoff_sdc.tcl from $sdc on $::env(FLOW_DB) and $spef ($corner corner)"
puts $stream "# port budgets carry the clock latency of this corner"
puts $stream [join $lines \n]
close $stream
puts "handoff_sdc: [llength $recorded] commands written to $handoff"

# constraints for the timing model
# The model leaves out port delays and loads, and drivers would count into every arc, so these go. A clock on
# several ports becomes one clock per port, because write_timing_model relates each check to every port of the
# capturing clock: in scan shift the symbol inputs got setup arcs against clk_core as well as clk_dem.
set model_lines {}
foreach command $recorded {
  set name [lindex $command 0]
  if {$name in {set_driving_cell set_drive set_input_transition set_input_delay set_output_delay set_load}} {
    continue
  }
  set sources [lindex $command end]
  if {$name eq "create_clock" && [llength $sources] > 1} {
    set clock [lindex $command [expr {[lsearch -exact $command -name] + 1}]]
    foreach source $sources {
      set port_clock ${clock}_[get_full_name $source]
      dict lappend clock_names $clock $port_clock
      set words [lreplace $command end end $source]
      lset words [expr {[lsearch -exact $words -name] + 1}] $port_clock
      lappend model_lines [command_text $words]
    }
    continue
  }
  lappend model_lines [command_text $command]
}
set stream [open $model_sdc w]
puts $stream "# generated by scripts/handoff_sdc.tcl from $sdc for write_timing_model"
puts $stream [join $model_lines \n]
close $stream

# port slack as signed off, against which the read-back holds the hand-off SDC
# A port under a clock, a case or an exception is marked with that command, since a timing model cannot
# carry exceptions, and a port that reaches no cell as unconnected; the others are marked by their budget.
set kinds {}
foreach command $recorded {
  set name [lindex $command 0]
  foreach word [lrange $command 1 end] {
    foreach handle $word {
      if {![regexp {^_[0-9a-f]+_p_Port$} $handle]} {
        continue
      }
      set port [get_full_name $handle]
      if {$name in {set_input_delay set_output_delay}} {
        if {![dict exists $kinds $port]} {
          dict set kinds $port budget
        }
      } elseif {$name in {create_clock create_generated_clock set_case_analysis set_disable_timing set_max_delay
          set_min_delay set_false_path set_multicycle_path}} {
        dict set kinds $port $name
      }
    }
  }
}

set stream [open $port_table w]
puts $stream "# generated by scripts/handoff_sdc.tcl, $level $mode $corner: port, kind, worst setup and hold slack (ns)"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "free"}]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    set kind unconnected
  }
  puts $stream [format "%s %s %s %s" $name $kind [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream
