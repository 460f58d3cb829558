set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef

set corner_names {slow typ fast}
set stdcell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set stdcell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set stdcell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set scan_flop sg13g2_sdfrbpq_1

# clock gates and lockup latches are instantiated on purpose, delay cells are kept for hold repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_dllrq_1}

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set sram_clock_lead 0.8
set hold_margin 0.04
set hold_buffer_percent 10

# routing
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set rcx_rules $platform_dir/rcx_patterns.rules
# Sign-off extracts once on the kit's rules and scales capacitance by corner (maximum RC at slow, minimum at
# fast), as the headers of its SPEF files show; the flow's estimates and extraction do the same.
array set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set klayout_tech $platform_dir/sg13g2.lyt
set stdcell_gds $platform_dir/gds/sg13g2_stdcell.gds
