yosys -import

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/config/kit.tcl
source flow/config/$level.tcl
file mkdir $out/reports

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib(slow)
foreach master $sram_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_dir/lib/${master}_$sram_corner(slow).lib
}

set slang_args [list --top $level --keep-hierarchy --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $level

# keep every unit, dissolve the small wrappers
setattr -mod -set keep_hierarchy 1 *
foreach module $synth_flatten {
  setattr -mod -unset keep_hierarchy $module\$*
}
flatten
hierarchy -top $level

# the generic ABC pass is skipped, because the Liberty mapping below redoes its work and on the top's
# pending table it ran for over 25 minutes
synth -top $level -run :fine
synth -top $level -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# register names follow the RTL so that equivalence matching is by name
splitnets -driver
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_*DLATCH*

# every flop becomes a scan flop, enable on the level's scan_en
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
techmap -map flow/scan_flops.v
add -global_input scan_en 1
foreach path [split [string trim [tee -q -s result.string select -list t:$scan_flop]] "\n"] {
  set slash [string first / $path]
  yosys cd [string range $path 0 [expr {$slash - 1}]]
  connect -nomap -port [string range $path [expr {$slash + 1}] end] SCE scan_en
  yosys cd
}
opt_clean

# fast logic at the slow corner
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script flow/abc_delay.script -liberty $stdcell_lib(slow) {*}$dont_use_args \
  -constr $out/abc.constr

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -q -o $out/reports/synth_check.rpt check -mapped
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# cell count and area without buffers and ties
tee -q -o $out/reports/synth_stat_full.rpt stat -top $level -liberty $stdcell_lib(slow)
tee -q -o $out/reports/synth_stat.json stat -json -top $level -liberty $stdcell_lib(slow) \
  * t:sg13g2_buf_* %d t:sg13g2_tie* %d
set json [open $out/reports/synth_stat.json]
set design [read $json]
close $json
set design [string range $design [string first {"design":} $design] end]
regexp {"area": *([0-9.]+)} $design -> area
regexp {"sequential_area": *([0-9.]+)} $design -> flop_area
set cells 0
set flops 0
set macros {}
foreach {match type count} [regexp -all -inline {"([A-Za-z0-9_]+)": *([0-9]+)} [string range $design [string first num_cells_by_type $design] end]] {
  if {[string match sg13g2_* $type]} {
    incr cells $count
    if {$type eq $scan_flop} {
      incr flops $count
    }
  } elseif {[lsearch $sram_masters $type] >= 0 || [lsearch $synth_blackboxes $type] >= 0} {
    lappend macros "$count x $type"
  }
}
set all_cells [exec grep -c {^ *sg13g2_} $out/1_synth.v]
set report [open $out/reports/synth_stat.rpt w]
puts $report "level               $level"
puts $report "standard cells      $cells"
puts $report "area                [format %.0f $area] um2"
puts $report "flip-flops          $flops ([format %.0f $flop_area] um2)"
puts $report "buffers and ties    [expr {$all_cells - $cells}] (not counted above)"
puts $report "macros and blocks   [join $macros {, }]"
close $report
puts [exec cat $out/reports/synth_stat.rpt]

