# Procedures on the clock tree, shared by the tree stage (flow/cts.tcl) and the global-route stage's
# balance on the routes (flow/clock_balance.tcl).

# nets below a root through buffers and inverters, and through clock gates when asked
proc tree_nets {root through_gates} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set passes [string match sg13g2_buf_* $master]
      if {[string match sg13g2_inv_* $master] || ($through_gates && [string match sg13g2_*lgcp* $master])} {
        set passes 1
      }
      if {[$iterm isInputSignal] && $passes} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# the latency inside a hardened block from its slow view
proc block_clock_latency {lib pin_name} {
  set file [open $lib r]
  set in_pin 0
  set in_arc 0
  set latency ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set in_pin [expr {$name eq $pin_name}]
      set in_arc 0
    } elseif {$in_pin && [regexp {timing_type\s*:\s*max_clock_tree_path} $line]} {
      set in_arc 1
    } elseif {$in_pin && $in_arc && [regexp {values\("([0-9.eE+-]+)"\)} $line -> value]} {
      set latency [expr {$latency eq "" ? $value : max($latency, $value)}]
    }
  }
  close $file
  if {$latency eq ""} {
    error "cts: no max_clock_tree_path for $pin_name in $lib"
  }
  return $latency
}

# a sink's clock arrival: a register's clock pin, or a partition's clock pin with the latency inside (inside: the
# partition's master to its clk_core latency; the partition builds both its trees to one insertion, so its
# clk_dem pin counts with the same); anything else is no sink
proc sink_arrival {iterm inside} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[is_register_clock $iterm]} {
    return [clock_arrival $iterm]
  }
  if {[dict exists $inside $master] && [lsearch {clk_core clk_dem} [[$iterm getMTerm] getName]] >= 0} {
    return [expr {[clock_arrival $iterm] + [dict get $inside $master]}]
  }
  return ""
}
