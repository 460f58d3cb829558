source flow/load.tcl
read_db $out/3_place.odb
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins leave the tree here and are hung on an earlier tap once it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch {A_CLK B_CLK} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins set aside"

# A level may give a clock gate whose registers lie on both sides of a gap wider than cts_gate_clone_gap um
# (across x: the top's bank column) a second gate with the same clock, enable and test enable for the side away
# from it. On the top's tenth pass decoder port 0's load clock gate served 24 registers west of the bank column
# and 29 east of it; the builder put the gate in the channel between banks 2 and 3, and the west registers came
# 1.1 ns after the median sink at global route, the worst hold path. Each register keeps its gate's enable.
if {[info exists cts_gate_clone_gap]} {
  set clone_gap [ord::microns_to_dbu $cts_gate_clone_gap]
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?lgcp_\d+$} [$master getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set loads [lsort -integer -index 1 $loads]
    set widest 0
    set at 0
    for {set i 1} {$i < [llength $loads]} {incr i} {
      set gap [expr {[lindex $loads $i 1] - [lindex $loads [expr {$i - 1}] 1]}]
      if {$gap > $widest} {
        set widest $gap
        set at $i
      }
    }
    if {$widest <= $clone_gap} {
      continue
    }
    # the clone takes the side whose middle lies farther from the gate
    set sides [list [lrange $loads 0 [expr {$at - 1}]] [lrange $loads $at end]]
    set box [$inst getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far ""
    set far_reach -1
    foreach side $sides {
      set sum_x 0
      set sum_y 0
      foreach load $side {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set mid_x [expr {$sum_x / [llength $side]}]
      set mid_y [expr {$sum_y / [llength $side]}]
      set reach [expr {abs($mid_x - $gate_x) + abs($mid_y - $gate_y)}]
      if {$reach > $far_reach} {
        set far_reach $reach
        set far [list $side $mid_x $mid_y]
      }
    }
    lassign $far side mid_x mid_y
    set clone [odb::dbInst_create $block $master "[$inst getName]_clone"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_clone"]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm GCLK] connect $clone_net
    foreach load $side {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $mid_x $mid_y
    $clone setPlacementStatus PLACED
    puts [format "cts: %s cloned for %d of %d registers %.0f um away across a gap of %.0f um" [$inst getName] \
      [llength $side] [llength $loads] [ord::dbu_to_microns $far_reach] [ord::dbu_to_microns $widest]]
    incr clones
  }
  puts "cts: $clones clock gates cloned"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# the kit's fanout limit of 8 holds on the tree too
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none
# A level may ask for buffers on long clock wires: the top's first tree left leaves spread over 1,000 um
# (gated clocks of the decoder ports), with 574 ps of clock slew at typical against 150.
if {[info exists cts_repair_clock_nets] && $cts_repair_clock_nets} {
  estimate_parasitics -placement
  repair_clock_nets
}
# A level may split clock nets that the builder left over the fanout limit or spread too far (cts_split_span,
# um of half perimeter over a net's loads). On the top's sixth pass the roots of decoder port 0's row and output
# clocks drove 16 buffers against the kit's limit of 8, and leaves of its load clock reached registers 900 um
# apart (862 ps of clock slew at typical, 26 to 35 diodes on one leaf), while the crossbar's read-data clock
# gates of two bank pairs hung on one delay buffer 500 um away across a bank. Each such net's loads are halved
# along their longer side until every group has at most the fanout limit of loads within the span, and each
# group gets a buffer at its middle, so that every load of the net sits one buffer deeper and the balance below
# evens the rest. Nets whose loads are all clock buffers are split on fanout only: their spread is the trunk's.
proc split_groups {loads span fanout} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && ($span eq "" || $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span $fanout] \
                 [split_groups [lrange $sorted $half end] $span $fanout]]
}
if {[info exists cts_split_span] && $cts_split_span ne ""} {
  set split_fanout 8
  set span_dbu [expr {$cts_split_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set split_count 0
  set split_nets 0
  set far_leaves 0
  for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      set loads {}
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {$driver eq "" || [llength $loads] < 2} {
        continue
      }
      set groups [split_groups $loads [expr {$leaf ? $span_dbu : ""}] $split_fanout]
      if {[llength $groups] > 1} {
        lappend candidates [list $net $groups]
      } elseif {$leaf && $round == 0} {
        # A leaf whose loads lie together but over the span from their driver gets a buffer among them, so that
        # the long wire has one load. On the top's ninth pass a balance buffer in the channel between banks 2
        # and 3 drove seven of decoder port 0's registers 860 um away across the column's edge: routed round the
        # banks, that net read 0.658 pF and 1.94 ns of slew at the fast corner, and its registers missed hold by
        # 0.76 ns at global route.
        set driver_box [$driver getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set reach [expr {abs($sum_x / [llength $loads] - $driver_x) + abs($sum_y / [llength $loads] - $driver_y)}]
        if {$reach > $span_dbu} {
          lappend candidates [list $net $groups]
          incr far_leaves
        }
      }
    }
    if {![llength $candidates]} {
      break
    }
    foreach candidate $candidates {
      lassign $candidate net groups
      foreach group $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set iterm [lindex $load 0]
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set name clock_split_${round}_$split_count
        insert_buffer -load_pins $pins -buffer_cell $cts_balance_cell -buffer_name $name
        # the buffer takes a number after the name given, so it is found as the group's new driver
        set inst ""
        foreach term [[[lindex $group 0 0] getNet] getITerms] {
          if {[$term isOutputSignal]} {
            set inst [$term getInst]
          }
        }
        if {$inst eq "" || ![string match ${name}* [lindex [split [$inst getName] /] end]]} {
          error "cts: split buffer $name not found after insertion"
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        incr split_count
      }
      incr split_nets
    }
    puts "cts: split round $round, [llength $candidates] clock nets, $split_count buffers so far"
  }
  puts "cts: $split_nets clock nets split, $split_count buffers ($far_leaves leaves buffered among their loads)"
  detailed_placement
}
global_connect

write_db $out/4_cts_tree.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl
estimate_parasitics -placement

source flow/clock_procs.tcl

# A level may ask for the tree to be balanced after it is built: the builder balances gated branches against free
# ones coarsely, and the top's registers came out 4.1 to 5.5 ns at the placement estimate. Each subtree whose
# latest sink is earlier than the target gets buffers at its root, from the clock port down, so that the fewest
# buffers bring every sink within reach of the target. A partition's clock pin counts with the latency inside.
if {[info exists cts_balance_percentile] && $cts_balance_percentile ne ""} {
  set balance_step 0.09
  set inside {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $synth_blackboxes [[$inst getMaster] getName]] >= 0} {
      set lib $::env(FLOW_VIEWS)/[[$inst getMaster] getName]_slow.lib
      dict set inside [[$inst getMaster] getName] [block_clock_latency $lib clk_core]
      break
    }
  }
  set root [$block findNet clk_core]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set nets [tree_nets $root 1]
    set latest {}
    set arrivals {}
    foreach net $nets {
      set worst -1e9
      foreach iterm [$net getITerms] {
        set arrival [sink_arrival $iterm $inside]
        if {$arrival ne ""} {
          lappend arrivals $arrival
          set worst [expr {max($worst, $arrival)}]
        }
      }
      dict set latest $net $worst
    }
    # children before parents: each net's latest sink below it
    set parent {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          set child [$output getNet]
          if {[$output isOutputSignal] && $child ne "NULL" && [dict exists $latest $child] && ![dict exists $parent $child]} {
            dict set parent $child $net
          }
        }
      }
    }
    foreach net [lreverse $nets] {
      if {[dict exists $parent $net]} {
        set up [dict get $parent $net]
        dict set latest $up [expr {max([dict get $latest $up], [dict get $latest $net])}]
      }
    }
    set sorted [lsort -real $arrivals]
    set target [lindex $sorted [expr {int([llength $sorted] * $cts_balance_percentile / 100.0)}]]
    puts [format "cts: balance round %d, %d sinks from %.3f to %.3f ns, target %.3f ns" $round [llength $sorted] \
      [lindex $sorted 0] [lindex $sorted end] $target]
    set added {}
    set count 0
    foreach net $nets {
      set before [expr {[dict exists $parent $net] ? [dict get $added [dict get $parent $net]] : 0.0}]
      # a net with no register or partition below it (lockup latches only) is left as it is
      if {[dict get $latest $net] < 0.0} {
        dict set added $net $before
        continue
      }
      set buffers [expr {min(20, int(($target - [dict get $latest $net] - $before) / $balance_step))}]
      dict set added $net [expr {$before + max(0, $buffers) * $balance_step}]
      if {$buffers <= 0 || $net eq $root} {
        continue
      }
      set name [$net getName]
      set sta_net [get_nets -quiet $name]
      if {[llength $sta_net] != 1} {
        error "cts: clock net $name not found by the timer"
      }
      for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -net $sta_net -buffer_cell $cts_balance_cell -buffer_name clock_balance_${round}_$count
        incr count
      }
    }
    puts "cts: balance round $round, $count buffers"
    if {!$count} {
      break
    }
  }
  estimate_parasitics -placement
}

# each SRAM takes the tap whose arrival is nearest the registers' mean less the lead, within reach
set taps {}
foreach item $sram_clocks {
  lassign $item iterm root
  set arrivals {}
  foreach net [tree_nets $root 1] {
    foreach load [$net getITerms] {
      if {[is_register_clock $load]} {
        lappend arrivals [clock_arrival $load]
      }
    }
  }
  if {![llength $arrivals]} {
    puts "cts: no registers below [$root getName], [[$iterm getInst] getName] goes back on it"
    $iterm connect $root
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "cts: registers below %s: %d, arrival %.3f to %.3f ns, mean %.3f ns" [$root getName] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  set target [expr {$mean - $sram_clock_lead}]
  lassign [[$iterm getInst] getLocation] sram_x sram_y
  set best ""
  set best_cost 1e9
  # A level may keep the taps within reach of the pin (sram_tap_reach, um): the top's bank3 took a tap 1,690 um
  # away across the bank column, whose wire the global route took round the banks (0.78 pF, 2.25 ns). Where
  # nothing is within reach the nearest tap serves; the lead buffers below make up the arrival.
  set reach [expr {[info exists sram_tap_reach] && $sram_tap_reach ne "" ? $sram_tap_reach : 1e9}]
  set nearest ""
  set nearest_distance 1e9
  foreach net [tree_nets $root 0] {
    set driver ""
    set fanout 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      } else {
        incr fanout
      }
    }
    if {$driver eq "" || $fanout >= 8} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    set distance [ord::dbu_to_microns $distance]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$distance > $reach} {
      continue
    }
    # about 0.1 ns of wire and load for every 200 um to the pin
    set cost [expr {abs([clock_arrival $driver] + $distance / 2000.0 - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best [expr {$nearest ne "" ? $nearest : $root}]
  }
  $iterm connect $best
  lappend taps [list $iterm $mean $target]
}
estimate_parasitics -placement

# A tap that comes earlier than the target gets buffers ahead of the pin: the taps alone left the top's banks
# 1.0 to 1.4 ns ahead of their registers at this estimate and 1.5 ns at sign-off, against a lead of 0.8.
# A level asks for it with sram_lead_buffers (the partition, signed off without, does not).
set sram_delay_buffer sg13g2_buf_4
foreach item [expr {[info exists sram_lead_buffers] && $sram_lead_buffers ? $taps : {}}] {
  lassign $item iterm mean target
  set inst_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  set pin [get_pins $inst_name/$pin_name]
  set added 0
  while {$added < 12} {
    set now [clock_arrival $iterm]
    # about 0.1 ns a buffer: stop within half of that
    if {$target - $now < 0.05} {
      break
    }
    insert_buffer -load_pins $pin -buffer_cell $sram_delay_buffer -buffer_name sram_lead_${added}_[string map {. _ / _ [ _ ] _} $inst_name]
    incr added
    estimate_parasitics -placement
  }
  if {$added} {
    puts [format "cts: %s/%s %d buffers ahead of it, now %.3f ns against a target of %.3f ns" $inst_name $pin_name \
      $added [clock_arrival $iterm] $target]
  }
}

# A level may ask for a buffer of its own beside each SRAM clock pin: the top's taps drove three banks' A_CLK
# over 500 to 1,000 um of wire, 0.69 ns of slew at typical against the macro's 0.476.
if {[info exists sram_clock_driver] && $sram_clock_driver ne ""} {
  foreach item $sram_clocks {
    set iterm [lindex $item 0]
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set box [$iterm getBBox]
    set distance [expr {$driver eq "" ? 1e9 : [ord::dbu_to_microns [expr {abs([lindex [[$driver getInst] getLocation] 0] - [$box xMin]) + abs([lindex [[$driver getInst] getLocation] 1] - [$box yMin])}]]}]
    if {[llength [$net getITerms]] > 2 || $distance > 60.0} {
      set inst_name [[$iterm getInst] getName]
      insert_buffer -load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]] -buffer_cell $sram_clock_driver \
        -buffer_name sram_clock_[string map {. _ / _ [ _ ] _} $inst_name]_[[$iterm getMTerm] getName]
      puts [format "cts: %s/%s driven from %.0f um away, %d loads: a buffer beside it" $inst_name \
        [[$iterm getMTerm] getName] $distance [expr {[llength [$net getITerms]] - 1}]]
    }
  }
  estimate_parasitics -placement
}

# hclk follows clk_core's insertion, since their paths are timed as one clk_core cycle both ways: a chain of
# buffers at its root takes up the difference
proc register_arrivals {root} {
  set arrivals {}
  foreach net [tree_nets $root 1] {
    foreach load [$net getITerms] {
      if {[is_register_clock $load]} {
        lappend arrivals [clock_arrival $load]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the median, since a falling-edge register's clock pin rises half a period later and would pull a mean
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set cts_balance_buffer sg13g2_buf_4
# a level names its pairs of follower and leader; by default hclk follows clk_core
if {![info exists cts_follow]} {
  set cts_follow {hclk clk_core}
}
foreach {follower leader} $cts_follow {
  set follower_net [$block findNet $follower]
  set leader_net [$block findNet $leader]
  if {$follower_net eq "NULL" || $leader_net eq "NULL"} {
    continue
  }
  set target [median [register_arrivals $leader_net]]
  set start [median [register_arrivals $follower_net]]
  set added 0
  set step 0.0
  while {$added < 60} {
    set now [median [register_arrivals $follower_net]]
    if {$added == 1} {
      set step [expr {$now - $start}]
    }
    if {$target - $now < 0.5 * max($step, 0.05)} {
      break
    }
    set count [expr {$added == 0 || $step <= 0.0 ? 1 : max(1, int(($target - $now) / $step + 0.5) - 1)}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net $follower -buffer_cell $cts_balance_buffer -buffer_name ${follower}_balance_$added
      incr added
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %s registers moved from %.3f to %.3f ns by %d buffers, %s registers at %.3f ns" $follower \
    $start [median [register_arrivals $follower_net]] $added $leader $target]
}

# clk_dem reaches no register of the top, only the partitions' pins. In scan shift one clock drives all three
# ports, so the partitions' clk_dem registers have to meet their clk_core registers. The partition builds both
# trees to one insertion (its registers at 2.05 and 2.03 ns routed), so the clk_dem pins are brought to the
# clk_core pins' arrival as equals. The slow view's max_clock_tree_path differs (2.016 and 1.818 ns), since it
# is the longest path to any sink rather than the registers' arrival, and is only printed.

set partitions {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $synth_blackboxes [[$inst getMaster] getName]] >= 0} {
    lappend partitions $inst
  }
}
if {[llength $partitions] && [$block findNet clk_dem] ne "NULL"} {
  set block_lib $::env(FLOW_VIEWS)/[[[lindex $partitions 0] getMaster] getName]_slow.lib
  set core_latency [block_clock_latency $block_lib clk_core]
  set dem_latency [block_clock_latency $block_lib clk_dem]
  proc partition_pin_mean {partitions pin_name} {
    set arrivals {}
    foreach inst $partitions {
      lappend arrivals [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
    }
    return [mean $arrivals]
  }
  set target [partition_pin_mean $partitions clk_core]
  set start [partition_pin_mean $partitions clk_dem]
  set added 0
  set step 0.0
  while {$added < 80} {
    set now [partition_pin_mean $partitions clk_dem]
    if {$added == 1} {
      set step [expr {$now - $start}]
    }
    if {$target - $now < 0.5 * max($step, 0.05)} {
      break
    }
    set count [expr {$added == 0 || $step <= 0.0 ? 1 : max(1, int(($target - $now) / $step + 0.5) - 1)}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net clk_dem -buffer_cell $cts_balance_buffer -buffer_name clk_dem_balance_$added
      incr added
    }
    estimate_parasitics -placement
  }
  puts [format "cts: partition clk_dem pins moved from %.3f to %.3f ns by %d buffers, against %.3f ns (clk_core pins %.3f ns, latency inside %.3f and %.3f ns)" \
    $start [partition_pin_mean $partitions clk_dem] $added $target [partition_pin_mean $partitions clk_core] \
    $core_latency $dem_latency]
}

global_connect
detailed_placement
estimate_parasitics -placement

foreach item $taps {
  lassign $item iterm mean target
  puts [format "cts: %s/%s on %s, %.3f ns against registers at %.3f ns" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName] [clock_arrival $iterm] $mean]
}

report_clock_skew > $out/reports/cts_skew.rpt
report_clock_latency > $out/reports/cts_latency.rpt

# hold paths before repair, to see what they are
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0 \
  -format end > $out/reports/cts_hold_before.rpt

# setup first, then hold at both corners
# The SRAM clock pins may get a wider hold margin. Placement's estimate puts the registers' clock up to 0.5 ns
# later than extraction does, and the SRAM taps, with less tree below them, much less so. A wider margin
# everywhere stopped on the hold buffer limit.
if {[info exists ::env(FLOW_SRAM_HOLD_MARGIN)] && $::env(FLOW_SRAM_HOLD_MARGIN) ne ""} {
  foreach item $sram_clocks {
    set iterm [lindex $item 0]
    set_clock_uncertainty -hold [expr {0.05 + $::env(FLOW_SRAM_HOLD_MARGIN)}] \
      [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone" -skip_last_gasp
# as at placement, slew and capacitance again after unbuffering
repair_design
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "cts: %d hold cells, %.0f um2, %.1f%% of %.0f um2 standard-cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/reports/cts_hold_after.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/4_cts.odb
