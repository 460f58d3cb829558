# Balance of the clock trees on the global routes' parasitics, sourced by flow/grt.tcl where a level asks for it
# (grt_clock_balance_percentile). The tree stage balances at the placement estimate, which draws each clock wire
# straight; on the top the routes take clock wires round the banks, and the sixth pass's crossbar read-data
# registers came out up to 1.8 ns after the earliest registers once routed (skew 1.799 ns, worst hold -0.518 ns),
# against 4.07 to 4.72 ns at the estimate. Here every subtree whose latest sink is earlier than the target gets
# buffers at its root, as in the tree stage, on the routes' parasitics and over all three clocks at once, since in
# scan shift one clock drives them all; then each SRAM clock pin that now comes more than its lead before the
# registers gets buffers ahead of it. Each round routes its new buffers incrementally and reads the routes again.
source flow/clock_procs.tcl

proc route_balance {percentile cell} {
  global synth_blackboxes sram_clock_lead
  set block [ord::get_db_block]
  set step 0.09
  set inside {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $synth_blackboxes $master] >= 0 && ![dict exists $inside $master]} {
      dict set inside $master [block_clock_latency $::env(FLOW_VIEWS)/${master}_slow.lib clk_core]
    }
  }
  set roots {}
  foreach name {clk_core hclk clk_dem} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend roots $net
    }
  }
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set nets {}
    foreach root $roots {
      set nets [concat $nets [tree_nets $root 1]]
    }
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
    # The target is set once, from the first reading: recomputed each round, it rose with the sinks that the
    # round's rerouted nets had made later (the eleventh pass's head build: 5.373, 5.993 and 6.131 ns).
    if {$round == 0} {
      set target [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $percentile / 100.0))}]]
    }
    puts [format "grt: clock balance round %d on the routes, %d sinks from %.3f to %.3f ns, median %.3f, target %.3f ns" \
      $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]] $target]
    set added {}
    set count 0
    # The buffers go in on the placement estimate: with the routes' parasitics each insert_buffer reroutes the
    # nets it has made dirty so far, and once a round had left congestion the twentieth top pass spent over 20
    # minutes of maze routes in the next round's inserts (the nineteenth, over three hours in its first). The
    # round's arrivals are read above, on the routes; the incremental route below routes all new nets at once.
    estimate_parasitics -placement
    global_route -start_incremental
    foreach net $nets {
      set before [expr {[dict exists $parent $net] ? [dict get $added [dict get $parent $net]] : 0.0}]
      # A clock port's own net takes no buffers, so it adds no delay below it: counting the buffers it would
      # have taken left the subtrees of hclk and clk_dem unbuffered, and the eleventh pass's hclk registers
      # 0.45 ns before the clk_core registers (scan shift output hold -0.10 ns at ahb_hrdata).
      if {[dict get $latest $net] < 0.0 || [lsearch -exact $roots $net] >= 0} {
        dict set added $net $before
        continue
      }
      set buffers [expr {min(20, int(($target - [dict get $latest $net] - $before) / $step))}]
      dict set added $net [expr {$before + max(0, $buffers) * $step}]
      if {$buffers <= 0} {
        continue
      }
      set sta_net [get_nets -quiet [$net getName]]
      if {[llength $sta_net] != 1} {
        error "grt: clock net [$net getName] not found by the timer"
      }
      for {set index 0} {$index < $buffers} {incr index} {
        insert_buffer -net $sta_net -buffer_cell $cell -buffer_name route_balance_${round}_$count
        incr count
      }
    }
    if {$count} {
      detailed_placement
    }
    global_route -end_incremental -allow_congestion
    global_connect
    grt_estimate
    incr total $count
    puts "grt: clock balance round $round, $count buffers"
    if {!$count} {
      break
    }
  }

  # SRAM clock pins that now come earlier than the registers' mean less the lead get buffers ahead of them
  set registers {}
  foreach net [tree_nets [$block findNet clk_core] 1] {
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        lappend registers [clock_arrival $iterm]
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $sram_clock_lead}]
  # each pin's arrival is read on the routes first, and the buffers go in on the placement estimate, as above
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lsearch {A_CLK B_CLK} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend pins [list $inst $iterm [clock_arrival $iterm]]
    }
  }
  estimate_parasitics -placement
  global_route -start_incremental
  set leads 0
  foreach entry $pins {
    lassign $entry inst iterm now
    # about 0.1 ns a buffer, stopping within half of that
    set buffers [expr {min(12, int(($target - $now) / 0.1 + 0.5))}]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -buffer_cell sg13g2_buf_4 \
        -buffer_name route_lead_${leads}
      incr leads
    }
    puts [format "grt: %s/%s at %.3f ns against %.3f ns (registers' mean less the lead), %d buffers ahead" \
      [$inst getName] [[$iterm getMTerm] getName] $now $target [expr {max(0, $buffers)}]]
  }
  if {$leads} {
    detailed_placement
  }
  global_route -end_incremental -allow_congestion
  global_connect
  grt_estimate
  puts "grt: clock balance on the routes, $total buffers in the trees and $leads ahead of SRAM clock pins"
}
