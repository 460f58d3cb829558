# Procedures shared by the ECO passes (flow/eco.tcl) and the electrical and antenna repair on the routed
# database (flow/eco_fix.tcl).

# A net left with no pin at all would keep its wires, which the SPEF then writes without connections and
# cannot read back, so any such net goes. The top's passes found none (eco: 0 nets without pins removed); the
# unreadable entries they met came from nets whose wires reach none of their pins (spef_without_unconnected).
proc drop_dangling_nets {block} {
  set dropped 0
  foreach net [$block getNets] {
    if {[lsearch {SIGNAL CLOCK} [$net getSigType]] >= 0 && [llength [$net getITerms]] == 0 &&
        [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "eco: $dropped nets without pins removed"
}

# After the shift pass a few nets (four: output ports behind hold buffers, and their neighbours) kept wires that
# reach none of their pins; the extraction writes them without connections, which read_spef refuses (STA-1670).
# Such nets lose their wires and their entries, and are timed like the other nets without wires.
proc spef_without_unconnected {path checked} {
  set in [open $path]
  set out [open $checked w]
  set names {}
  set dropped {}
  set section ""
  set block {}
  set pins 0
  while {[gets $in line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set section map
    } elseif {[string match "\*PORTS*" $line]} {
      set section ""
    } elseif {[string match "\*D_NET *" $line]} {
      set section net
      set block [list $line]
      set pins 0
      continue
    }
    if {$section eq "map" && [regexp {^(\*[0-9]+) (.*)$} $line - index name]} {
      dict set names $index $name
    }
    if {$section eq "net"} {
      lappend block $line
      if {[regexp {^\*[IP] } $line]} {
        incr pins
      } elseif {[string match "\*CAP*" $line]} {
        set section [expr {$pins ? "keep" : "drop"}]
        if {$pins} {
          puts $out [join $block "\n"]
        } else {
          set index [lindex [lindex $block 0] 1]
          lappend dropped [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
        }
      }
      continue
    }
    if {$section eq "drop"} {
      if {[string match "\*END*" $line]} {
        set section ""
      }
      continue
    }
    if {$section eq "keep" && [string match "\*END*" $line]} {
      set section ""
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}
# parasitics of the routed wires, read into every corner: the nets whose wires reach none of their pins
# lose their wires and their entries (spef_without_unconnected), and the checked extraction is read for each
# corner; returns the names of those nets
proc routed_parasitics {prefix} {
  global out corners rcx_rules
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $rcx_rules
  file mkdir $out/eco
  write_spef $out/eco/$prefix.spef
  set unconnected [spef_without_unconnected $out/eco/$prefix.spef $out/eco/${prefix}_checked.spef]
  # the database keeps the escapes before brackets and drops the others
  set unconnected_names {}
  foreach spef_name $unconnected {
    set name [regsub -all {\\([^][])} $spef_name {\1}]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $spef_name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco: net $spef_name, written without connections, has no wire to remove"
    }
    odb::dbWire_destroy [$net getWire]
    lappend unconnected_names [$net getName]
  }
  set unconnected $unconnected_names
  puts "eco: [llength $unconnected] nets with wires that reach none of their pins lost their wires: [lrange $unconnected 0 9]"
  foreach lib_corner $corners {
    corner_spef $out/eco/${prefix}_checked.spef $out/eco/${prefix}_$lib_corner.spef $lib_corner
    read_spef -corner $lib_corner $out/eco/${prefix}_$lib_corner.spef
  }
  return $unconnected
}

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]
}
proc misses {delay} {
  return [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max 0.0]]
}

# a signal net's pins, with their cells' places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
