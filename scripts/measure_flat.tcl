set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set top_netlist $::env(MEASURE_TOP_NETLIST)
set group_netlist $::env(MEASURE_GROUP_NETLIST)
set top_spef $::env(MEASURE_TOP_SPEF)
set group_spef $::env(MEASURE_GROUP_SPEF)
set name flat_${mode}_$corner

set missing {}
foreach file [list $top_netlist $group_netlist $top_spef $group_spef] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "measure_flat $name: FAIL, missing [join $missing {, }]"
  exit 1
}

# libraries of one corner
source flow/config/kit.tcl
read_liberty $stdcell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# both levels linked as one design
read_verilog $group_netlist
read_verilog $top_netlist
link_design bdf_top
set groups {}
foreach cell [get_cells u_group*] {
  lappend groups [get_full_name $cell]
}
if {[llength $groups] != 4} {
  puts "measure_flat $name: FAIL, [llength $groups] partition instances linked, 4 expected"
  exit 1
}

read_spef $top_spef
foreach group $groups {
  read_spef -path $group $group_spef
}

set ::clock_tree_built 1
read_sdc constraints/bdf_top.$mode.sdc

# partition crossings
# The top's constraints see each partition as a block, so the bounds on its clk_dem and clk_core crossings are
# given here under every instance, as the partition's own constraints state them.
if {$mode eq "func"} {
  foreach group $groups {
    set sync_inputs [get_pins -quiet $group/*.stage1*/D]
    set held_for_core [get_cells -quiet "$group/u_pingpong*/burst_terminal* $group/u_pingpong*/burst_length* $group/u_pingpong*/burst_snr*"]
    set held_for_dem [get_cells -quiet $group/u_registers/transfer*]
    if {![llength $sync_inputs] || ![llength $held_for_core] || ![llength $held_for_dem]} {
      puts "measure_flat $name: FAIL, the crossings of $group are not found in its netlist"
      exit 1
    }
    foreach clock {clk_dem clk_core} {
      set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $clock] -to $sync_inputs
      set_false_path -hold -from [get_clocks $clock] -to $sync_inputs
    }
    set_max_delay 8.0 -ignore_clock_latency -from $held_for_core -to [get_clocks clk_core]
    set_false_path -hold -from $held_for_core -to [get_clocks clk_core]
    set_max_delay 8.0 -ignore_clock_latency -from $held_for_dem -to [get_clocks clk_dem]
    set_false_path -hold -from $held_for_dem -to [get_clocks clk_dem]
    set lockup_latches [get_cells -quiet $group/* -filter "ref_name == sg13g2_dllrq_1"]
    if {[llength $lockup_latches]} {
      set_max_delay 8.0 -ignore_clock_latency -from $lockup_latches -to [get_clocks clk_core]
      set_false_path -hold -from $lockup_latches -to [get_clocks clk_core]
    }
  }
}

# annotation
# Drivers of nets without loads (unused macro outputs and inputs) carry no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
  } else {
    set object [get_ports -quiet $driver]
    set net [get_nets -quiet $driver]
  }
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {![llength $object] || $loads} {
    lappend unannotated $driver
  }
}
puts "annotation: [llength $unannotated] loaded nets without parasitics"
foreach driver [lrange $unannotated 0 19] {
  puts "  $driver"
}

# slack
set faults {}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] loaded nets without parasitics"
}
set checks {hold min}
if {$corner eq "slow"} {
  set checks {setup max hold min}
}
foreach {check side} $checks {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "FIGURE %s_%s_wns_ns %.3f" $name $check $wns]
  puts [format "FIGURE %s_%s_tns_ns %.3f" $name $check $tns]
  if {$wns < 0} {
    lappend faults [format "%s slack %.3f ns, total %.3f ns" $check $wns $tns]
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -digits 3
  }
}

if {$mode eq "func" && $corner eq "slow" && [info exists ::env(MEASURE_ARRIVALS)]} {
  # insertion delay through the hierarchy, without the derates
  unset_timing_derate
  source scripts/measure_arrivals.tcl
  write_arrivals $::env(MEASURE_ARRIVALS)
}

foreach fault $faults {
  puts "MISS $fault"
}
puts "measure_flat $name: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
exit [llength $faults]
