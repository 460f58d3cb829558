set level $::env(MEASURE_LEVEL)
set database $::env(MEASURE_DB)
set spef $::env(MEASURE_SPEF)
if {![file exists $database]} {
  puts "measure_clock_tree $level: FAIL, no database at $database"
  exit 1
}

# slow corner with the level's own constraints, clocks propagated
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_CORNER) slow
set ::env(FLOW_OUT) [file dirname $database]
source flow/load.tcl
set_thread_count 4
read_db $database
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# Before the tree is built every flop of a domain hangs on one net. The kit's fanout limit of 8 keeps a built tree's
# leaf nets far below 32 flops.
set leaf_fanout {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr leaf_fanout [$net getName]
    }
  }
}
set widest [lrange [lsort -stride 2 -index 1 -integer -decreasing $leaf_fanout] 0 1]
if {[lindex $widest 1] > 32} {
  puts "measure_clock_tree $level: FAIL, no clock tree in $database: [lindex $widest 1] flops on net [lindex $widest 0]"
  exit 1
}

if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  # before extraction the tree's wires are estimated from the placement
  estimate_parasitics -placement
  puts "parasitics: placement estimate, no SPEF at $spef"
}

# insertion delay and skew are the tree's nominal figures, without the 5% derates of timing
unset_timing_derate

source scripts/measure_arrivals.tcl
write_arrivals $::env(MEASURE_ARRIVALS)
