# Electrical and antenna repair on a routed database, keeping every wire that it does not have to change.
# Each ECO pass (flow/eco.tcl) routes every wire again from the guides, which moves timing on nets it never
# touched. Here the drivers of pins over their slew or capacitance limit at slow are upsized within their family,
# only those cells are legalized (every other cell is locked), only the nets on their pins lose their wires, and
# the detailed router routes those nets among the others. Where the input still holds the router's violations
# (its markers), the router runs here even with no net changed, and starts again on them from its first pass.
# Rounds of diodes follow until check_antennas, the antenna check of sign-off, reads no net over the ratio, or
# the rounds run out.
# Extraction drops the router's patches (minimum-area fills) from the database, so the parasitics come from a
# session of their own (FLOW_FIX_STEP=parasitics) and the repair session reads them without extracting.
#   FLOW_FIX_IN              routed database
#   FLOW_FIX_OUT             repaired database
#   FLOW_FIX_STEP            parasitics, or repair (default)
#   FLOW_FIX_ANTENNA_ROUNDS  rounds of diodes at most (default 4)
source flow/load.tcl
read_db $::env(FLOW_FIX_IN)
source flow/setup.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set step [expr {[info exists ::env(FLOW_FIX_STEP)] ? $::env(FLOW_FIX_STEP) : "repair"}]

if {$step eq "parasitics"} {
  set unconnected [routed_parasitics fix]
  if {[llength $unconnected]} {
    error "fix: [llength $unconnected] nets with wires that reach none of their pins on a routed database"
  }
  exit
}
if {$step ne "repair"} {
  error "fix: unknown step $step"
}

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $routing_layers}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
foreach lib_corner $corners {
  set spef $out/eco/fix_$lib_corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(FLOW_FIX_IN)]} {
    error "fix: $spef is missing or older than $::env(FLOW_FIX_IN): run the parasitics step first"
  }
  read_spef -corner $lib_corner $spef
}
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl

# the pins over their slew or capacitance limit at slow, from the timer's report
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scene slow
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "fix: unparsed line in the slew and capacitance report: $line"
    }
  }
  return [lsort -unique $pins]
}
# the cell that drives a pin's net
proc pin_driver {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # the database may keep escapes before brackets
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "fix: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "fix: no pin $name"
  }
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "fix: no driver of $name among cells"
}
# Each driver of a pin over its limit is upsized one size at a time within its family, until the timer reads no
# miss at the pin (the sixteenth top pass left a placement buf_1 of the crossbar on 331 fF against 300, and the
# nand2_1 that drives u_bank2's A_ADDR[8] at 0.610 ns of slew against 0.595; the kit's next sizes allow about
# twice the load). Registers are left as they are, so that no clock net changes. Returns the upsized cells.
proc size_electrical {} {
  set db [ord::get_db]
  set resized {}
  for {set round 0} {$round < 4} {incr round} {
    set pins [electrical_violators]
    puts "fix: [llength $pins] pins over their slew or capacitance limit at slow: [lrange $pins 0 9]"
    if {![llength $pins]} {
      break
    }
    set changed 0
    foreach pin $pins {
      set inst [pin_driver $pin]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isSequential] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family size]} {
        puts "fix: $pin: driver [$inst getName] ($name) is not upsized"
        continue
      }
      set larger ""
      foreach next {2 4 8 16} {
        if {$next > $size && [$db findMaster ${family}_$next] ne "NULL"} {
          set larger ${family}_$next
          break
        }
      }
      if {$larger eq ""} {
        puts "fix: $pin: driver [$inst getName] ($name) has no larger size"
        continue
      }
      replace_cell [$inst getName] $larger
      puts "fix: $pin: driver [$inst getName] from $name to $larger"
      lappend resized [$inst getName]
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  return [lsort -unique $resized]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "fix: no instance $name"
  }
  return $inst
}

puts [format "fix: before, functional mode: setup %.3f ns, hold %.3f ns (%d endpoints)" \
  [worst max] [worst min] [misses min]]
# the violations that the input's last detailed route left, from its markers
proc router_violations {block} {
  set category [$block findMarkerCategory DRC]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
set violations_in [router_violations $block]
puts "fix: $violations_in router violations in the input"
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set signatures {}
foreach net [$block getNets] {
  if {[lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

remove_fillers
global_route -start_incremental
set resized [size_electrical]
puts "fix: [llength $resized] drivers upsized"

# only the upsized cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# the nets on an upsized cell's pins, since its pins have new shapes, and those of any cell that moved
set touched {}
foreach name $resized {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0} {
      dict set touched [$net getName] $net
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
    if {[lsearch -exact $resized [$inst getName]] < 0} {
      error "fix: [$inst getName] moved, though locked"
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0 &&
      (![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net])} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "fix: clock net $name would change"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [llength $resized] cells upsized, $moved moved, [dict size $touched] nets lose their wires: [lrange [dict keys $touched] 0 9]"
global_route -end_incremental -allow_congestion

filler_placement $fill_cells
global_connect
check_placement -verbose
set drt_options {}
if {[info exists ::env(FLOW_DRT_END_ITER)] && $::env(FLOW_DRT_END_ITER) ne ""} {
  lappend drt_options -droute_end_iter $::env(FLOW_DRT_END_ITER)
}
# A new run of the router starts from its first pass, whose search windows are the widest, where the violations
# are: on the twenty-first top pass's route, 75 violations that its last eight passes had left were down to 1
# after that first pass and to 0 after the fourth, with no net's wires removed (runs/route_bdf_top_21.rst).
set routed_here [expr {[dict size $touched] || $violations_in}]
if {$routed_here} {
  detailed_route -output_drc $out/reports/fix_drt_violations.rpt -verbose 1 {*}$drt_options
}

# rounds of diodes on the routed wires, each followed by a route where they went in
set rounds [expr {[info exists ::env(FLOW_FIX_ANTENNA_ROUNDS)] ? $::env(FLOW_FIX_ANTENNA_ROUNDS) : 4}]
set diodes 0
for {set round 1} {$round <= $rounds} {incr round} {
  set count [check_antennas]
  puts "fix: antenna round $round: $count nets over the ratio"
  if {!$count} {
    break
  }
  remove_fillers
  set cells_before [llength [$block getInsts]]
  # a net still over the ratio after a round gets a margin, so that several diodes go on its gate
  set repaired [repair_antennas $diode_cell -iterations 1 -ratio_margin [expr {20 * ($round - 1)}]]
  incr diodes [expr {[llength [$block getInsts]] - $cells_before}]
  filler_placement $fill_cells
  global_connect
  if {!$repaired} {
    break
  }
  check_placement -verbose
  detailed_route -output_drc $out/reports/fix_drt_violations_antenna_$round.rpt -verbose 1 {*}$drt_options
}
set left [check_antennas -report_file $out/reports/fix_antenna.rpt]
puts "fix: $diodes diodes added, $left nets over the antenna ratio left"
puts "fix: [router_violations $block] router violations left"

if {!$routed_here && !$diodes} {
  # nothing changed: the input goes on as it was
  file copy -force $::env(FLOW_FIX_IN) $::env(FLOW_FIX_OUT)
  puts "fix: nothing to repair"
  exit
}
write_db $::env(FLOW_FIX_OUT)

# the result on its own extraction, after the database is written
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco/fix_after.spef
foreach lib_corner $corners {
  corner_spef $out/eco/fix_after.spef $out/eco/fix_after_$lib_corner.spef $lib_corner
  read_spef -corner $lib_corner $out/eco/fix_after_$lib_corner.spef
}
set pins [electrical_violators]
puts [format "fix: after, functional mode: setup %.3f ns, hold %.3f ns (%d endpoints), %d pins over their slew or capacitance limit" \
  [worst max] [worst min] [misses min] [llength $pins]]
