name,figure,value
bdf_group,bench_dec_stream_pct,100
bdf_group,bench_sym_kept_pct,100
bdf_group,cell_area_um2,415677
bdf_group,core_area_um2,1.27457e+06
bdf_group,die_area_um2,1.30357e+06
bdf_group,excepted_endpoints,748
bdf_group,exceptions,15
bdf_group,hold_slack_ns,0.073888
bdf_group,max_delays_ns,8
bdf_group,period_ns,8.474
bdf_group,power_mw,19.9741
bdf_group,setup_slack_ns,0.799636
bdf_group,synth_cells,19369
bdf_group,timed_endpoints,16954
bdf_group,wire_length_um,965330
bdf_top,bench_dec_stream_pct,100
bdf_top,bench_sym_kept_pct,100
bdf_top,cell_area_um2,1.1426e+06
bdf_top,core_area_um2,1.0751e+07
bdf_top,die_area_um2,1.0827e+07
bdf_top,excepted_endpoints,44
bdf_top,exceptions,5
bdf_top,hold_slack_ns,0.067869
bdf_top,max_delays_ns,8
bdf_top,period_ns,8.474
bdf_top,power_mw,115.71
bdf_top,setup_slack_ns,0
bdf_top,synth_cells,39601
bdf_top,timed_endpoints,37888
bdf_top,wire_length_um,5.8188e+06
