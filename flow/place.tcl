source flow/load.tcl
read_db $out/3_scan.odb
source flow/setup.tcl
read_sdc $::env(FLOW_SDC)
source flow/timing_setup.tcl
estimate_parasitics -placement

# slew, capacitance and fanout first, then setup on the placement estimate
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# A level may ask for a buffer beside each SRAM input pin whose driver stands far off: routed, such wires broke
# the macros' own slew limits at typical and fast (0.816 ns at a top bank's A_DIN against 0.476), which the
# repairs at slow do not see.
if {[info exists macro_pin_driver] && $macro_pin_driver ne ""} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch {A_CLK B_CLK} [[$iterm getMTerm] getName]] >= 0} {
        continue
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      lassign [[$driver getInst] getLocation] x y
      if {[ord::dbu_to_microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]] > $macro_pin_reach} {
        insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -buffer_cell $macro_pin_driver \
          -buffer_name macro_pin_$added
        incr added
      }
    }
  }
  puts "place: $added buffers beside SRAM input pins"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
# no rebuffering: on the top it strung fifty buffers along one side path and still missed
repair_timing -setup -sequence "unbuffer,sizeup,swap,clone" -skip_last_gasp
# unbuffering can take the repeaters off a long wire on a failing path (the top's 2.6 mm scan_in wire to
# group 0 was left with a 4.6 ns transition), so slew and capacitance are repaired again after it
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/3_place.odb
