source $platform_dir/setRC.tcl

# the platform's wire capacitance, scaled for each loaded corner
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file

# The platform gives the top metals no resistance or capacitance, so that the top's long wires on TopMetal1
# were estimated as bare pins: their values at minimum width come from the technology LEF.
foreach rc_layer {TopMetal1 TopMetal2} {
  set tech_layer [[ord::get_db_tech] findLayer $rc_layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set resistance [expr {[$tech_layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$tech_layer getCapacitance] * $width + 2.0 * [$tech_layer getEdgeCapacitance]}]
  lappend rc_lines "set_layer_rc -layer $rc_layer -resistance $resistance -capacitance $capacitance"
}

# Where the kit sets layer_capacitance and wire_capacitance, they replace the platform's values, which put Metal5
# at half of what extraction gives it (flow/config/kit.tcl).
proc fitted_capacitance {line capacitance} {
  if {[regexp {^set_layer_rc -layer (\S+) } $line -> layer] && [info exists ::layer_capacitance] &&
      [dict exists $::layer_capacitance $layer]} {
    return [dict get $::layer_capacitance $layer]
  }
  if {[regexp {^set_wire_rc -(signal|clock) } $line -> kind] && [info exists ::wire_capacitance]} {
    return [dict get $::wire_capacitance $kind]
  }
  return $capacitance
}
# Where the kit sets wire_resistance, it replaces the platform's placement-estimate resistance likewise.
proc fitted_resistance {line} {
  if {[regexp {^(set_wire_rc -(signal|clock) -resistance )(\S+)(.*)$} $line -> head kind resistance tail] &&
      [info exists ::wire_resistance]} {
    return $head[dict get $::wire_resistance $kind]$tail
  }
  return $line
}
foreach rc_corner $corners {
  set rc_scope [expr {[llength $corners] > 1 ? [list -corner $rc_corner] : {}}]
  foreach line $rc_lines {
    set line [fitted_resistance $line]
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )([0-9.eE+-]+)(.*)$} $line -> head capacitance tail]} {
      set capacitance [fitted_capacitance $line $capacitance]
      eval $head[expr {$capacitance * $rc_capacitance_scale($rc_corner)}]$tail $rc_scope
    }
  }
}

# FLOW_DRT_ANTENNA_REPAIR=0 leaves a level's antenna round out of a route (the Makefile's ROUTE_ANTENNA and ECO_ANTENNA)
if {[info exists ::env(FLOW_DRT_ANTENNA_REPAIR)] && $::env(FLOW_DRT_ANTENNA_REPAIR) ne ""} {
  set drt_antenna_repair $::env(FLOW_DRT_ANTENNA_REPAIR)
}

set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers -]

# a copy of an extraction for one corner, its capacitance scaled in the header as sign-off writes it
proc corner_spef {nominal scaled corner} {
  set in [open $nominal]
  set text [read $in]
  close $in
  set unit "*C_UNIT $::rc_capacitance_scale($corner) PF"
  if {![regsub -line {^\*C_UNIT 1 PF$} $text $unit text]} {
    error "$nominal: no *C_UNIT 1 PF line to scale"
  }
  set out [open $scaled w]
  puts -nonewline $out $text
  close $out
}
