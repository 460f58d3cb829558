# Timing repair on the routed database in one mode, with every corner loaded on the parasitics of the
# routed wires. The flow's own repairs load the functional mode only, so scan shift goes first, and the
# functional mode (setup, then hold) follows on the new wires.
#   FLOW_ECO_SDC   constraints of the mode to repair
#   FLOW_ECO_IN    routed database to start from
#   FLOW_ECO_OUT   the repaired database
source flow/load.tcl
read_db $::env(FLOW_ECO_IN)
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]

drop_dangling_nets $block
set ::clock_tree_built 1
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# a level may keep its clock nets on the upper layers (clock_routing_layers)
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $routing_layers}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# parasitics of the routed wires, read into every corner
set unconnected [routed_parasitics routed]

# Nets without wires (touched by an earlier pass, or new here) have no parasitics: each gets its pins' half
# perimeter, 10% longer, at the platform's wire capacitance (set_wire_rc: 0.173 fF/um signal, 0.145 clock) as
# wire load, so that new clock buffers and their sinks are not timed on bare pins.
set unrouted_loads {}
proc load_unrouted_nets {} {
  global unrouted_loads
  set loaded 0
  set unmatched 0
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {[lsearch {SIGNAL CLOCK} $type] < 0 || [$net getWire] ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set per_um [expr {$type eq "CLOCK" ? 1.44812e-4 : 1.73072e-4}]
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      incr unmatched
      continue
    }
    set_load [expr {1.1 * $hpwl * $per_um}] $sta_net
    lappend unrouted_loads $sta_net
    incr loaded
  }
  puts "eco: wire load estimated on $loaded nets without wires ($unmatched not found by name)"
}
proc clear_unrouted_loads {} {
  global unrouted_loads
  foreach sta_net $unrouted_loads {
    set_load 0.0 $sta_net
  }
  set unrouted_loads {}
}


read_sdc $::env(FLOW_ECO_SDC)
source flow/timing_setup.tcl
load_unrouted_nets
puts [format "eco: before, %s: hold %.3f ns (%d endpoints), setup %.3f ns" \
  [file tail $::env(FLOW_ECO_SDC)] [worst min] [misses min] [worst max]]

# each signal net's pins, with their cells' places, before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set signatures {}
foreach net [$block getNets] {
  if {[lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

remove_fillers
# A pass that takes over the route of an earlier one (FLOW_ECO_ROUTE_PENDING=1) takes every wire away and routes
# globally from the start. An incremental global route from the detailed routes, with the earlier pass's nets
# unrouted, had not ended 85 minutes into its maze routing on the top, where the whole global route takes about ten.
set route_here [expr {![info exists ::env(FLOW_ECO_ROUTE)] || $::env(FLOW_ECO_ROUTE)}]
set full_route [expr {$route_here && [info exists ::env(FLOW_ECO_ROUTE_PENDING)] && $::env(FLOW_ECO_ROUTE_PENDING)}]
if {!$full_route} {
  global_route -start_incremental
}
# FLOW_ECO_CLOCK="SLEW SPAN" puts repeaters on long clock wires first (see flow/clock_repeaters.tcl)
if {[info exists ::env(FLOW_ECO_CLOCK)] && $::env(FLOW_ECO_CLOCK) ne ""} {
  source flow/clock_repeaters.tcl
  lassign $::env(FLOW_ECO_CLOCK) clock_slew clock_span
  # the largest of the tree's buffers
  clock_repeaters $clock_slew $clock_span [lindex $cts_buffers end]
  load_unrouted_nets
}
# FLOW_ECO_HOLD_ONLY=1 leaves slew, capacitance and setup repair out, so that every cell the pass adds sits on a
# hold path: on the top's thirteenth pass the slew repair put a buf_1 on a net that had no wires yet, which
# the pass's route then made 0.496 pF long (setup -0.168 to -1.307 ns)
set hold_only [expr {[info exists ::env(FLOW_ECO_HOLD_ONLY)] && $::env(FLOW_ECO_HOLD_ONLY) eq "1"}]
set functional [string match *.func.sdc $::env(FLOW_ECO_SDC)]
# FLOW_ECO_SETUP_MARGIN: sign-off's extraction read the top's worst setup path 0.78 ns worse than the flow's
set setup_options {}
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] && $::env(FLOW_ECO_SETUP_MARGIN) ne ""} {
  lappend setup_options -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
if {!$hold_only && $functional} {
  # a level may ask for slew and capacitance repair on the routed wires first (the top's crossbar wires)
  if {[info exists eco_repair_design] && $eco_repair_design} {
    repair_design
  }
  repair_timing -setup -skip_last_gasp {*}$setup_options
}

# the output pins' capacitance limits (pF) of a macro's Liberty, by pin or bus name
proc liberty_output_limits {lib} {
  set file [open $lib r]
  set limits {}
  set name ""
  set output 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:bus|pin)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group]} {
      set name $group
      set output 0
    } elseif {$name ne "" && [regexp {^\s*direction\s*:\s*output} $line]} {
      set output 1
    } elseif {$name ne "" && $output && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
      dict set limits $name $limit
    }
  }
  close $file
  return $limits
}
# a net's total capacitance at the slow corner (pF), from the timer's net report
proc net_capacitance {name} {
  sta::redirect_string_begin
  report_net -scene slow -digits 5 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.eE+-]+)-([0-9.eE+-]+)} $report -> low high]} {
    error "eco: no total capacitance in the net report of $name"
  }
  return [expr {max($low, $high)}]
}
# A buffer beside each SRAM output pin whose routed, extracted net comes within the margin (%) of the pin's own
# capacitance limit: the fourteenth and fifteenth top passes left one and three DOUT pins over their 64 fF, on
# nets of about 300 um to the crossbar's registers that the global-route repair had read under its margin.
proc macro_output_drivers {cell margin} {
  global sram_dir sram_corner
  set block [ord::get_db_block]
  set limits {}
  set count 0
  set read 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} {
      continue
    }
    if {![dict exists $limits $master]} {
      dict set limits $master [liberty_output_limits $sram_dir/lib/${master}_$sram_corner(slow).lib]
      if {![dict size [dict get $limits $master]]} {
        error "eco: no output capacitance limit read from the slow Liberty of $master"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} bus
      if {![dict exists $limits $master $bus]} {
        continue
      }
      set limit [dict get $limits $master $bus]
      set total [net_capacitance [$net getName]]
      incr read
      if {$total <= $limit * (1.0 - $margin / 100.0)} {
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list $x $y] \
        -buffer_name macro_output_$count
      puts [format "eco: %s/%s drives %.2f fF against %.0f fF, buffer beside it" [$inst getName] \
        [[$iterm getMTerm] getName] [expr {$total * 1000}] [expr {$limit * 1000}]]
      incr count
    }
  }
  puts "eco: $read SRAM output nets read, $count buffers beside their pins"
  if {!$read} {
    error "eco: no SRAM output net read"
  }
}
# FLOW_ECO_MACRO_OUTPUTS=1 asks for them, with the level's cell and margin (eco_macro_output_driver and _margin)
if {$functional && [info exists ::env(FLOW_ECO_MACRO_OUTPUTS)] && $::env(FLOW_ECO_MACRO_OUTPUTS) eq "1"} {
  macro_output_drivers $eco_macro_output_driver $eco_macro_output_margin
}
# FLOW_ECO_SIZE_SETUP=1: setup repair by sizing alone, which adds no net, so that each change is timed on the
# routed wires of the nets it drives (the hold-only pass left the fourteenth route's worst path, through buf_1
# and buf_2 placement buffers of fanout 7 and 8, at -0.123 ns)
if {$functional && [info exists ::env(FLOW_ECO_SIZE_SETUP)] && $::env(FLOW_ECO_SIZE_SETUP) eq "1"} {
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_last_gasp \
    {*}$setup_options
  puts [format "eco: after sizing, setup %.3f ns" [worst max]]
}
# sign-off reads hold about 0.02 ns worse than this extraction, so the margin is twice the flow's
repair_timing -hold -hold_margin 0.08 -max_buffer_percent $hold_buffer_percent

# new and resized cells are legalized among the old; every net whose pins or cells changed loses its wires
detailed_placement
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[lsearch {SIGNAL CLOCK} [$net getSigType]] < 0} {
    continue
  }
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
# Detailed routing of only the touched nets stopped on non-orthogonal wires (DRT-1010) that the
# buffering leaves on its nets, so every signal wire goes and the router starts again from the guides.
set reroute [expr {[llength $added] + [llength $moved] > 0}]
# FLOW_ECO_ROUTE=0 leaves the detailed route to the next pass, run with FLOW_ECO_ROUTE_PENDING=1, which
# then routes every wire once.
if {[info exists ::env(FLOW_ECO_ROUTE_PENDING)] && $::env(FLOW_ECO_ROUTE_PENDING)} {
  set reroute 1
}
# A pass that leaves the route to the next one removes only the touched nets' wires, so that the next pass's
# extraction still sees the rest.
if {$reroute} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0 && $wire ne "NULL" &&
        ($route_here || [dict exists $touched [$net getName]])} {
      odb::dbWire_destroy $wire
    }
  }
}
# Congested edges left by the route below are counted from its report: a few are left to the detailed router,
# which clears them, and over 50 stop the pass.
proc eco_congestion {report} {
  set overflows 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr overflows
      }
    }
    close $file
  }
  puts "eco: $overflows congested edges after global routing, 50 allowed"
  if {$overflows > 50} {
    error "eco: $overflows congested edges, more than the 50 the detailed router is left"
  }
}
file delete -force $out/reports/eco_congestion.rpt
if {$full_route} {
  # As in the global-route stage, a few congested edges are left to the detailed router. The route starts here
  # from a routed placement with the passes' cells legalized among the rest and no room to spread: the top's ECO
  # on the sixth pass ended its 50 passes with 24 edges over (13 on Metal4) out of 4.2 million, and stopped on
  # GRT-0116 without this.
  global_route -congestion_iterations 50 -congestion_report_file $out/reports/eco_congestion.rpt -verbose \
    -allow_congestion
} else {
  # The partition's functional pass on the fitted estimates (commit e47b9b0) stopped on GRT-0116 here, after
  # 18 hold buffers, in an incremental route from the routed wires' guides.
  # The router writes no congestion report in this mode (GRT-0115 in the log says that edges were left), so no
  # count is given here; the detailed route's own violation count shows what it could not clear.
  global_route -end_incremental -allow_congestion
  puts "eco: incremental global route: congested edges, if any, are left to the detailed router (not counted)"
}
if {$full_route} {
  eco_congestion $out/reports/eco_congestion.rpt
}
puts "eco: [llength $added] cells added, [llength $moved] moved, [dict size $touched] nets changed"
# diodes on the new guides before routing, with a margin, since the router's layers can differ from the
# guides' (the partition's first routes left one and two nets over the antenna ratio without it). After an
# incremental global route that this pass routes in detail, the diodes wait for the round on the routed wires
# (drt_antenna_repair): on the top's thirteenth pass this repair's own reroute of the changed guides was still
# in its maze routing 14 minutes after its second round of diodes, where the incremental route took a minute.
set antenna_after_route [expr {$route_here && !$full_route && [info exists drt_antenna_repair] && $drt_antenna_repair}]
if {$reroute && !$antenna_after_route} {
  repair_antennas $diode_cell -iterations 3 -ratio_margin 20
  global_connect
}

filler_placement $fill_cells
global_connect
check_placement -verbose
if {$reroute && $route_here} {
  set drt_options {}
  if {[info exists ::env(FLOW_DRT_END_ITER)] && $::env(FLOW_DRT_END_ITER) ne ""} {
    lappend drt_options -droute_end_iter $::env(FLOW_DRT_END_ITER)
  }
  detailed_route -output_drc $out/reports/eco_drt_violations.rpt -verbose 1 {*}$drt_options
  # as in flow/drt.tcl, a level may ask for one round of diodes on the routed wires and a second route
  if {[info exists drt_antenna_repair] && $drt_antenna_repair && [check_antennas]} {
    remove_fillers
    if {[repair_antennas $diode_cell -iterations 1]} {
      filler_placement $fill_cells
      global_connect
      check_placement -verbose
      detailed_route -output_drc $out/reports/eco_drt_violations_antenna.rpt -verbose 1 {*}$drt_options
    } else {
      filler_placement $fill_cells
      global_connect
    }
  }
  check_antennas -report_file $out/reports/eco_antenna.rpt
}
if {$reroute && !$route_here} {
  drop_dangling_nets $block
  write_db $::env(FLOW_ECO_OUT)
  puts "eco: wires of the changed nets removed; the next pass routes the level"
  exit
}
# With nothing changed the input goes on as it was: this session's extraction dropped the routes' patches
# (minimum-area fills), which a database written here would lose.
if {!$reroute} {
  file copy -force $::env(FLOW_ECO_IN) $::env(FLOW_ECO_OUT)
  exit
}
write_db $::env(FLOW_ECO_OUT)

# the repaired mode and the functional mode on the new wires
clear_unrouted_loads
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco/eco.spef
foreach lib_corner $corners {
  corner_spef $out/eco/eco.spef $out/eco/eco_$lib_corner.spef $lib_corner
  read_spef -corner $lib_corner $out/eco/eco_$lib_corner.spef
}
puts [format "eco: after, %s: hold %.3f ns (%d endpoints), setup %.3f ns" \
  [file tail $::env(FLOW_ECO_SDC)] [worst min] [misses min] [worst max]]
