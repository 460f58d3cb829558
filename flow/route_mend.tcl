# Router violations left on a repaired database: the nets on the router's markers lose their wires and are
# routed again, from a fresh global route of those nets among the others, a round at a time until none is left
# or the rounds run out. Every other wire stays. On the twenty-first top pass one TopMetal1 short between two
# crossbar nets outlasted three further runs of the router over the routed wires (runs/route_bdf_top_21.rst).
#   FLOW_MEND_IN       routed database
#   FLOW_MEND_OUT      mended database
#   FLOW_MEND_ROUNDS   rounds at most (default 3)
source flow/load.tcl
read_db $::env(FLOW_MEND_IN)
source flow/setup.tcl
set block [ord::get_db_block]

proc router_markers {block} {
  set category [$block findMarkerCategory DRC]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
# the signal nets named by the markers, read from the category's JSON, since the marker's own list of sources is
# not reachable from Tcl
proc marker_nets {block path} {
  [$block findMarkerCategory DRC] writeJSON $path
  set file [open $path]
  set text [read $file]
  close $file
  set nets {}
  foreach {-> name} [regexp -all -inline {"type": "net",\s*"name": "([^"]+)"} $text] {
    set name [string map {\\/ /} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: marker names net $name, which is not in the database"
    }
    if {[lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0} {
      dict set nets $name $net
    }
  }
  return $nets
}

set violations [router_markers $block]
puts "mend: $violations router violations in the input"
if {!$violations} {
  file copy -force $::env(FLOW_MEND_IN) $::env(FLOW_MEND_OUT)
  puts "mend: nothing to mend"
  exit
}

foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $routing_layers}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set drt_options {}
if {[info exists ::env(FLOW_DRT_END_ITER)] && $::env(FLOW_DRT_END_ITER) ne ""} {
  lappend drt_options -droute_end_iter $::env(FLOW_DRT_END_ITER)
}

set rounds [expr {[info exists ::env(FLOW_MEND_ROUNDS)] ? $::env(FLOW_MEND_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds && $violations} {incr round} {
  set nets [marker_nets $block $out/reports/mend_markers_$round.json]
  if {![dict size $nets]} {
    puts "mend: round $round: the markers name no signal net"
    break
  }
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} {
      error "mend: clock net $name is on a marker"
    }
  }
  puts "mend: round $round: [dict size $nets] nets lose their wires: [dict keys $nets]"
  remove_fillers
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $out/reports/mend_drt_violations_$round.rpt -verbose 1 {*}$drt_options
  set violations [router_markers $block]
  puts "mend: round $round: $violations router violations left"
}
set antennas [check_antennas -report_file $out/reports/mend_antenna.rpt]
puts "mend: $violations router violations left, $antennas nets over the antenna ratio"
write_db $::env(FLOW_MEND_OUT)
