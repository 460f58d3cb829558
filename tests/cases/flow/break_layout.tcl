read_db $::env(FLOW_DB_IN)
set block [ord::get_db_block]

# a macro off the manufacturing grid and over its neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 1}] [expr {$y + 1}]

# a standard cell whose supply pin is left open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# VDD without its vias up to TopMetal1, so the rails and macro straps float
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getTechVia] ne "NULL" && [[[$box getTechVia] getTopLayer] getName] eq "TopMetal1"} {
      odb::dbSBox_destroy $box
    } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal1"} {
      odb::dbSBox_destroy $box
    }
  }
}

write_db $::env(FLOW_DB_OUT)
