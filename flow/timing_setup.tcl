# 5% on-chip variation and the locked uncertainties, whatever the constraints already say
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach {clock setup} {clk_core 0.255 clk_dem 0.3 hclk 0.509} {
  if {[llength [get_clocks -quiet $clock]]} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
  }
}
