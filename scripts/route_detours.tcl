# Detours of the global route: on a database with route guides (FLOW_DB), counts the nets whose guides run over
# three times their half-perimeter plus 100 um, where they start (200 um tiles), and the guide length on each
# layer inside the bank column (the box of flow/grt.tcl's grt_macro_adjustments on the top). Diagnostic, outside
# the flow: env FLOW_LEVEL=bdf_top FLOW_OUT=DIR FLOW_DB=DB openroad -no_init -no_splash -exit scripts/route_detours.tcl
source flow/load.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
# column of banks (um) as the flow's grt_macro box
set cx0 1720.8; set cy0 816.5; set cx1 2505.3; set cy1 3045.2
array set inside {}
set detours 0; set nets 0; set long {}
array set region {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; if {$ok} { lappend xs $x; lappend ys $y } }
  foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
  if {[llength $xs] < 2} continue
  incr nets
  set hp [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set len 0.0
  foreach g $guides {
    set b [$g getBox]; set l [$g getLayer]
    set d [expr {max([$b dx], [$b dy]) / 1000.0}]
    if {$d > 7.3} { set len [expr {$len + $d}] }
    if {$l ne "NULL"} {
      set n [$l getName]
      set gx [expr {([$b xMin] + [$b xMax]) / 2000.0}]; set gy [expr {([$b yMin] + [$b yMax]) / 2000.0}]
      if {$gx > $cx0 && $gx < $cx1 && $gy > $cy0 && $gy < $cy1 && $d > 7.3} {
        if {![info exists inside($n)]} { set inside($n) 0 }
        set inside($n) [expr {$inside($n) + $d}]
      }
    }
  }
  if {$hp > 50 && $len > 3 * $hp + 100} {
    incr detours
    set x [expr {[tcl::mathfunc::min {*}$xs] / 200000}]; set y [expr {[tcl::mathfunc::min {*}$ys] / 200000}]
    if {![info exists region($x,$y)]} { set region($x,$y) 0 }
    incr region($x,$y)
    lappend long [list [format %.0f $len] [format %.0f $hp] [$net getName]]
  }
}
puts "detours: $nets routed nets, $detours with guides over three times their half-perimeter (plus 100 um)"
foreach n [lsort [array names inside]] { puts [format "detours: guide length inside the bank column on %s: %.0f um" $n $inside($n)] }
foreach k [lsort [array names region]] { puts "detours: detoured nets with lower-left corner in 200 um tile $k: $region($k)" }
foreach e [lrange [lsort -decreasing -real -index 0 $long] 0 19] { puts "detours: $e" }
