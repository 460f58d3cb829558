# Router violations left on a repaired database: named nets lose their wires, their global-route guides are
# edited where the guides themselves lead into a place with no track, and the detailed router routes them again
# among the others. Every other wire stays, and so does every cell.
# The global router's incremental mode cannot serve here: on a database read from disk it holds no usage, and it
# reroutes no net whose wire alone was removed ("rerouting 0 nets"), so the router took the old guides again.
# The router's own count of violations missed a short that check_drc finds (an off-grid TopMetal1 jog on a
# GCell edge, in a trial on the twenty-first top pass), so the result is judged by check_drc over the region
# given, and the stage fails on any marker there.
#   FLOW_MEND_IN       routed database
#   FLOW_MEND_OUT      mended database
#   FLOW_MEND_NETS     nets that lose their wires
#   FLOW_MEND_GUIDES   guide edits, each "NET -|+ LAYER VIA_LAYER x1 y1 x2 y2" in um: - removes the guide of NET on
#                      LAYER with that box, + adds one (VIA_LAYER as the global router writes it: the same layer
#                      for a wire, the layer above for a via)
#   FLOW_MEND_CHECK    the region "x1 y1 x2 y2" in um that check_drc reads after the route
source flow/load.tcl
read_db $::env(FLOW_MEND_IN)
source flow/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc router_markers {block category} {
  set markers [$block findMarkerCategory $category]
  return [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
}
proc to_dbu {values} {
  return [lmap value $values { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]
}

puts "mend: [router_markers $block DRC] router violations in the input"
set nets {}
foreach name $::env(FLOW_MEND_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "mend: net $name is not in the database"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "mend: net $name is not a signal net"
  }
  dict set nets $name $net
}
if {![dict size $nets]} {
  error "mend: FLOW_MEND_NETS names no net"
}

foreach edit [expr {[info exists ::env(FLOW_MEND_GUIDES)] ? $::env(FLOW_MEND_GUIDES) : {}}] {
  if {[llength $edit] != 8} {
    error "mend: guide edit '$edit' is not NET -|+ LAYER VIA_LAYER x1 y1 x2 y2"
  }
  lassign $edit name sign layer_name via_name x1 y1 x2 y2
  if {![dict exists $nets $name]} {
    error "mend: guide edit for $name, which is not in FLOW_MEND_NETS"
  }
  set net [dict get $nets $name]
  set layer [$tech findLayer $layer_name]
  set via_layer [$tech findLayer $via_name]
  if {$layer eq "NULL" || $via_layer eq "NULL"} {
    error "mend: guide edit '$edit' names an unknown layer"
  }
  lassign [to_dbu [list $x1 $y1 $x2 $y2]] bx1 by1 bx2 by2
  if {$sign eq "-"} {
    set found 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $layer && [$box xMin] == $bx1 && [$box yMin] == $by1 && [$box xMax] == $bx2 &&
          [$box yMax] == $by2} {
        odb::dbGuide_destroy $guide
        incr found
      }
    }
    if {$found != 1} {
      error "mend: guide edit '$edit' matches $found guides, not one"
    }
  } elseif {$sign eq "+"} {
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $bx1 $by1 $bx2 $by2] 0
  } else {
    error "mend: guide edit '$edit' is neither - nor +"
  }
  puts "mend: guide $sign $layer_name ($x1, $y1) to ($x2, $y2) um for $name"
}

set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $routing_layers}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set drt_options {}
if {[info exists ::env(FLOW_DRT_END_ITER)] && $::env(FLOW_DRT_END_ITER) ne ""} {
  lappend drt_options -droute_end_iter $::env(FLOW_DRT_END_ITER)
}

puts "mend: [dict size $nets] nets lose their wires: [dict keys $nets]"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $out/reports/mend_drt_violations.rpt -verbose 1 {*}$drt_options
set violations [router_markers $block DRC]
puts "mend: $violations router violations left by the router's own count"

set check [expr {[info exists ::env(FLOW_MEND_CHECK)] ? $::env(FLOW_MEND_CHECK) : {}}]
if {[llength $check] != 4} {
  error "mend: FLOW_MEND_CHECK is not a region x1 y1 x2 y2"
}
drt::check_drc -box [to_dbu $check] -output_file $out/reports/mend_check_drc.rpt -marker_name mend_check
set checked [router_markers $block mend_check]
puts "mend: check_drc over ([join $check {, }]) um: $checked violations"
set antennas [check_antennas -report_file $out/reports/mend_antenna.rpt]
puts "mend: $violations router violations, $checked by check_drc, $antennas nets over the antenna ratio"
write_db $::env(FLOW_MEND_OUT)
if {$violations || $checked} {
  error "mend: violations left; the database is written for a look"
}
