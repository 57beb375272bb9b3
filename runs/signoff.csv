name,figure,value
llr_tile,bench_port_gbps,544
llr_tile,cell_area_um2,4368.47
llr_tile,core_area_um2,6950.43
llr_tile,die_area_um2,7355.76
llr_tile,excepted_endpoints,2808
llr_tile,exceptions,10
llr_tile,hold_slack_ns,0.006267
llr_tile,max_delays_ns,10.9412
llr_tile,period_ns,0.941176
llr_tile,power_mw,25.3437
llr_tile,setup_slack_ns,0.006364
llr_tile,synth_cells,21352
llr_tile,timed_endpoints,23660
llr_tile,wire_length_um,160888
llr_top,bench_port_gbps,544
llr_top,cell_area_um2,5817.1
llr_top,core_area_um2,110817
llr_top,die_area_um2,110871
llr_top,excepted_endpoints,132
llr_top,exceptions,19
llr_top,hold_slack_ns,0.002438
llr_top,max_delays_ns,14.9412
llr_top,period_ns,0.941176
llr_top,power_mw,248.117
llr_top,setup_slack_ns,0.002649
llr_top,synth_cells,16571
llr_top,timed_endpoints,58580
llr_top,wire_length_um,639266
