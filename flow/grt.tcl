source flow/load.tcl
read_db $out/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl
set block [ord::get_db_block]

# partition pins
# The partition's abstract carries no antenna values, so a diode goes beside each of its inputs and beside
# each gate that it drives.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $synth_blackboxes [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
if {$diodes} {
  puts "grt: $diodes antenna diodes at partition pins"
  global_connect
  detailed_placement
  check_placement -verbose
}

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level may take more of a layer's tracks away over the box that holds its SRAMs of one master
# (grt_macro_adjustments over grt_macro_box_cells): there the layers below are blocked, and the kit's TopMetal1 tracks (2.28 um) are closer than its width and
# spacing (3.28 um), so two neighbouring tracks cannot both carry a wire.
if {[info exists grt_macro_adjustments]} {
  set macro_box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $grt_macro_box_cells} {
      set box [$inst getBBox]
      if {$macro_box eq {}} {
        set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $macro_box x0 y0 x1 y1
        set macro_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  set macro_box_um [lmap value $macro_box {ord::dbu_to_microns $value}]
  foreach {layer adjustment} $grt_macro_adjustments {
    set_global_routing_region_adjustment $macro_box_um -layer $layer -adjustment $adjustment
  }
  puts "grt: tracks over the SRAMs' box [format {%.1f %.1f %.1f %.1f} {*}$macro_box_um] um cut by $grt_macro_adjustments"
}
# a level may keep its clock nets on the upper layers (clock_routing_layers)
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $routing_layers}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
# Up to 20 congested edges are left to the detailed router, which clears them; more stop the level here. The
# top's fifth pass ended its 50 passes with 4 edges over on Metal5, out of 4,092,400.
# the router writes no report when nothing is congested, so an old one goes first
file delete -force $out/reports/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose -allow_congestion
set overflows 0
if {[file exists $out/reports/congestion.rpt]} {
  set report [open $out/reports/congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr overflows
    }
  }
  close $report
}
set overflow_limit 20
puts "grt: $overflows congested edges after global routing, $overflow_limit allowed"
if {$overflows > $overflow_limit} {
  error "grt: $overflows congested edges, more than the $overflow_limit the detailed router is left"
}
# The later incremental routes (antenna repair, repairs below) would each spend the 50 passes again on the
# edges that are left: on the top's fifth pass the antenna round's reroute took 30 minutes for 531 nets.
grt::set_congestion_iterations 3

# The top's fifth pass stopped twice on EST-0005 (no global routes) right after the antenna round, which had
# rerouted its nets incrementally with congested edges left from the first route. Where that happens the level
# is routed again from scratch, diodes in place, and the estimate taken from that route; a second failure stops.
proc grt_estimate {} {
  global out
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "grt: estimate failed ($message); global route again from scratch"
    global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion_reroute.rpt -allow_congestion
    estimate_parasitics -global_routing
  }
}

# antennas before the timing read, since the diodes load the nets
# A level may ask for a margin, since the router's layers can differ from the guides'
repair_antennas $diode_cell -iterations 3 \
  {*}[expr {[info exists grt_antenna_margin] ? [list -ratio_margin $grt_antenna_margin] : {}}]
global_connect
check_antennas -report_file $out/reports/grt_antenna.rpt

# setup on the routes' parasitics, where the level asks for it: the top's routes detour round the banks, which
# block Metal1 to Metal4, and placement's straight-line estimate misses that by up to 5 ns
grt_estimate

# A level may balance its clock trees again on the routes (flow/clock_balance.tcl), before any repair reads them
if {[info exists grt_clock_balance_percentile] && $grt_clock_balance_percentile ne ""} {
  source flow/clock_balance.tcl
  # The balance's incremental routes allow congestion. They give no count of it: on the twentieth top pass each
  # warned of congestion (GRT-0115), none wrote a report under the name that -congestion_report_file gave it, and
  # the first route's report was written again during the balance with 9 congested edges. What they leave goes to
  # the detailed router, whose violations the route stage and sign-off count.
  route_balance $grt_clock_balance_percentile $cts_balance_cell
}

if {[info exists ::env(FLOW_GRT_SETUP)] && $::env(FLOW_GRT_SETUP)} {
  # with the level's margins on slew and capacitance, since routed wires come out longer than their guides
  repair_design {*}[expr {[info exists grt_repair_margin] ? [list -slew_margin $grt_repair_margin -cap_margin $grt_repair_margin] : {}}]
  # Buffers stay: on the fifth pass the repair removed 15, and one of them left a nor2_1 of the crossbar's bank
  # address driving 0.44 pF of wire across two banks once rerouted (5.6 ns of slew, worst setup -4.18 ns).
  # A level may repair setup with a margin (grt_setup_margin, ns): the sixth pass read -0.443 ns here and
  # -1.736 ns once routed and extracted, where detailed routes came out longer than their guides.
  set grt_setup_options [expr {[info exists grt_setup_margin] ? [list -setup_margin $grt_setup_margin] : {}}]
  repair_timing -setup -skip_last_gasp -skip_buffer_removal {*}$grt_setup_options
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_setup.rpt
  global_connect
  grt_estimate
  # slew and capacitance again on the rerouted nets; the hold round's incremental route routes the new buffers
  repair_design {*}[expr {[info exists grt_repair_margin] ? [list -slew_margin $grt_repair_margin -cap_margin $grt_repair_margin] : {}}]
  # and setup once more, since that repair's fanout buffers are small: on the sixth pass a bank arbiter's grant
  # reached bank 6's data multiplexers through a buf_2 and a buf_1 on 0.41 and 0.27 pF (2.1 ns, worst -1.40 ns)
  repair_timing -setup -skip_last_gasp -skip_buffer_removal {*}$grt_setup_options
  report_worst_slack -max
}

# hold again on the routes' parasitics, with the same wider margin at the SRAM clock pins
if {[info exists ::env(FLOW_SRAM_HOLD_MARGIN)] && $::env(FLOW_SRAM_HOLD_MARGIN) ne ""} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"] {
    if {[lsearch {A_CLK B_CLK} [get_property $pin lib_pin_name]] >= 0} {
      set_clock_uncertainty -hold [expr {0.05 + $::env(FLOW_SRAM_HOLD_MARGIN)}] $pin
    }
  }
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_incremental.rpt
global_connect

grt_estimate
source flow/timing_report.tcl
timing_report $out/reports/grt_timing.rpt "global routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# A level may give its detailed router TopMetal1 tracks at the layer's width plus spacing (FLOW_DRT_TOPMETAL1_PITCH,
# um) once its global route has planned on the kit's 2.28 um tracks, two of three a tile after the layer's 0.05.
# On the kit's tracks neighbouring wires cannot both be drawn, and the top's twenty-first pass's first detailed
# route stood at 2,306 violations after 10 passes, all over the middle of the bank column (runs/route_bdf_top_21.rst).
# The later stages' incremental global routes see the new tracks too.
if {[info exists ::env(FLOW_DRT_TOPMETAL1_PITCH)] && $::env(FLOW_DRT_TOPMETAL1_PITCH) ne ""} {
  set pitch $::env(FLOW_DRT_TOPMETAL1_PITCH)
  set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
  odb::dbTrackGrid_destroy [$block findTrackGrid $topmetal1]
  make_tracks TopMetal1 -x_offset [expr {$pitch / 2.0}] -x_pitch $pitch -y_offset [expr {$pitch / 2.0}] -y_pitch $pitch
  puts "grt: TopMetal1 tracks at $pitch um for the detailed route"
}

write_db $out/5_1_grt.odb
