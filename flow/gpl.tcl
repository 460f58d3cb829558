source flow/load.tcl
read_db $out/2_floorplan.odb
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)

# every switching port gets its own buffer
buffer_ports
global_connect

# Fences from the floorplan are set aside: the global placer's regions count the whole die's dummy area into each
# region (GPL-0302, a target density of -0.01), so the fenced cells are placed in two steps below instead.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members $inst
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
  odb::dbRegion_destroy $region
}

set options [list -density $place_density]
if {$place_routability_driven} {
  lappend options -routability_driven
}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
global_connect

# Each fence's cells are mapped into it, their arrangement kept, and held there while the rest of the level
# is placed again around them.
proc spread_bounds {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {$count / 50}]] [lindex $sorted [expr {$count - 1 - $count / 50}]]]
}
foreach fence $fences {
  lassign $fence name box members
  lassign $box fence_x0 fence_y0 fence_x1 fence_y1
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [spread_bounds $xs] x0 x1
  lassign [spread_bounds $ys] y0 y1
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set u [expr {min(1.0, max(0.0, double($x - $x0) / max(1, $x1 - $x0)))}]
    set v [expr {min(1.0, max(0.0, double($y - $y0) / max(1, $y1 - $y0)))}]
    set new_x [expr {int($fence_x0 + $u * ($fence_x1 - $fence_x0 - [$master getWidth]))}]
    set new_y [expr {int($fence_y0 + $v * ($fence_y1 - $fence_y0 - [$master getHeight]))}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
  }
  puts [format "gpl: %s, %d cells from %.0f x %.0f um into its fence" $name [llength $members] \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}
if {[llength $fences]} {
  global_placement {*}$options -incremental
  foreach fence $fences {
    foreach inst [lindex $fence 2] {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}

# A level may put each register that drives an output port through buffers alone beside that port's pin, when
# placement left it over io_register_reach um away. On the top's tenth pass the decoder ports' dec_term registers
# stood beside the scheduler at the south edge, up to 1,900 um from their pins, and the output budget of 3.8 ns
# failed at global route (-0.201 ns at dec_term[18], through 33 repeaters), while their inputs have a whole cycle.
# The register and its buffers move inside the core edge at the pin's height; legalization spreads them. The
# dec_term registers are read by the scheduler too, so they stay (eleventh pass: 0 moved).
if {[info exists io_register_reach]} {
  set reach [ord::microns_to_dbu $io_register_reach]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # walk back through buffers whose output feeds the chain alone
    set chain {}
    set register ""
    while {1} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$driver eq "" || $loads > ([llength $chain] ? 1 : 0) || [llength [$net getBTerms]] > ([llength $chain] ? 0 : 1)} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        set register $inst
        break
      }
      if {![regexp {^sg13g2_buf_\d+$} $master]} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$register eq "" || [lsearch {FIRM LOCKED COVER} [$register getPlacementStatus]] >= 0} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$register getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      continue
    }
    foreach inst [concat [list $register] $chain] {
      set master [$inst getMaster]
      set new_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set new_y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $new_x $new_y
    }
    incr moved
  }
  puts "gpl: $moved output registers moved beside their pins (over $io_register_reach um away)"
}

# A level may put each tie whose one load is a macro's pin (tie_beside_macro_pins) back beside that pin, just
# outside the macro's placement blockage, before legalization. Global placement pushes these one-pin cells out of the blocked bank column and their
# single two-pin net pulls them back only weakly: on the top's thirteenth placement the ties of bank 4's
# A_BM and A_BIST_BM pins stood up to 1,692 um away, in the north of the die, while the channel below the bank
# was 43% full; routed, such a wire gave A_BIST_BM[12] 1.519 ns of slew against its 0.595 ns limit.
proc tie_macro_load {tie} {
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads {}
    foreach term [$net getITerms] {
      if {$term ne $iterm} {
        lappend loads $term
      }
    }
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      return [lindex $loads 0]
    }
  }
  return ""
}
if {[info exists tie_beside_macro_pins] && $tie_beside_macro_pins} {
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set ties_moved 0
  set ties_far 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] >= 0} {
      continue
    }
    set load [tie_macro_load $inst]
    if {$load eq ""} {
      continue
    }
    set pin [$load getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # the pin's edge of its macro gives the way out
    set box [[$load getInst] getBBox]
    set edges [list [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
                    [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - dx dy
    # step out of every blockage and macro that holds the point
    set stepped 1
    while {$stepped} {
      set stepped 0
      foreach b $blocked {
        lassign $b x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          if {$dx < 0} { set x [expr {$x0 - [$master getWidth]}] }
          if {$dx > 0} { set x $x1 }
          if {$dy < 0} { set y [expr {$y0 - [$master getHeight]}] }
          if {$dy > 0} { set y $y1 }
          set stepped 1
        }
      }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {[ord::dbu_to_microns [expr {abs($old_x - $x) + abs($old_y - $y)}]] > 100.0} {
      incr ties_far
    }
    $inst setLocation $x $y
    incr ties_moved
  }
  puts "gpl: $ties_moved ties beside their macro pins ($ties_far of them had stood over 100 um away)"
}

# ties and other one-pin loads cling to the macro pins inside the halo until they are legalized
detailed_placement


write_db $out/3_gpl.odb
