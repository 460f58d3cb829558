source flow/load.tcl
read_db [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$out/3_gpl.odb"}]
set failures {}

# constraints: every object the SDC names exists, every endpoint is constrained
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-.*(not found|no valid objects)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [split [string trim [utl::redirectStringEnd]] "\n"]
if {[llength $messages]} {
  puts [join [lrange $messages 0 20] "\n"]
  lappend failures "unconstrained endpoints: [lindex $messages 0]"
}

# macros: placed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && min([$box xMax], [$box2 xMax]) > max([$box xMin], [$box2 xMin])
        && min([$box yMax], [$box2 yMax]) > max([$box yMin], [$box2 yMin])} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on VDD or VSS, both grids connected
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
puts "supply pins checked: $pins"
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set status [catch {check_power_grid -net $net} message]
  set messages [utl::redirectStringEnd]
  set open_shapes [regexp -all {PSM-0038} $messages]
  set open_insts [regexp -all {PSM-0039} $messages]
  puts "power grid $net: $open_shapes unconnected shapes, $open_insts unconnected instances"
  if {$status || $open_shapes || $open_insts} {
    lappend failures "power grid $net: $open_shapes unconnected shapes, $open_insts unconnected instances $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "ci-flow: [llength $failures] failures"
  exit 1
}
puts "ci-flow: all checks passed"
