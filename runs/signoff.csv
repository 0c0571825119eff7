name,figure,value
rs_frame_dec,bench_frame_cycles,131773
rs_frame_dec,cell_area_um2,2.83773e+06
rs_frame_dec,core_area_um2,7.13551e+06
rs_frame_dec,die_area_um2,7.24387e+06
rs_frame_dec,excepted_endpoints,30376
rs_frame_dec,exceptions,21
rs_frame_dec,hold_slack_ns,0.02915
rs_frame_dec,max_delays_ns,7.692
rs_frame_dec,period_ns,7.692
rs_frame_dec,power_mw,120.221
rs_frame_dec,setup_slack_ns,0.19399
rs_frame_dec,synth_cells,157441
rs_frame_dec,timed_endpoints,148079
rs_frame_dec,wire_length_um,1.51193e+07
rs_frame_dec-a1,bench_frame_cycles,131773
rs_frame_dec-a1,cell_area_um2,2.83773e+06
rs_frame_dec-a1,core_area_um2,7.13551e+06
rs_frame_dec-a1,die_area_um2,7.24387e+06
rs_frame_dec-a1,excepted_endpoints,30376
rs_frame_dec-a1,exceptions,21
rs_frame_dec-a1,hold_slack_ns,0.029147
rs_frame_dec-a1,max_delays_ns,7.692
rs_frame_dec-a1,period_ns,7.692
rs_frame_dec-a1,power_mw,120.229
rs_frame_dec-a1,setup_slack_ns,0.19399
rs_frame_dec-a1,synth_cells,157143
rs_frame_dec-a1,timed_endpoints,148079
rs_frame_dec-a1,wire_length_um,1.51284e+07
rs_frame_dec-b,bench_frame_cycles,131773
rs_frame_dec-b,cell_area_um2,2.858e+06
rs_frame_dec-b,core_area_um2,7.13551e+06
rs_frame_dec-b,die_area_um2,7.24387e+06
rs_frame_dec-b,excepted_endpoints,30376
rs_frame_dec-b,exceptions,21
rs_frame_dec-b,hold_slack_ns,0.021427
rs_frame_dec-b,max_delays_ns,7.692
rs_frame_dec-b,period_ns,7.692
rs_frame_dec-b,power_mw,120.081
rs_frame_dec-b,setup_slack_ns,0.220536
rs_frame_dec-b,synth_cells,157441
rs_frame_dec-b,timed_endpoints,148079
rs_frame_dec-b,wire_length_um,1.50332e+07
rs_frame_dec-b1,bench_frame_cycles,131773
rs_frame_dec-b1,cell_area_um2,2.858e+06
rs_frame_dec-b1,core_area_um2,7.13551e+06
rs_frame_dec-b1,die_area_um2,7.24387e+06
rs_frame_dec-b1,excepted_endpoints,30376
rs_frame_dec-b1,exceptions,21
rs_frame_dec-b1,hold_slack_ns,0.020601
rs_frame_dec-b1,max_delays_ns,7.692
rs_frame_dec-b1,period_ns,7.692
rs_frame_dec-b1,power_mw,120.088
rs_frame_dec-b1,setup_slack_ns,0.220536
rs_frame_dec-b1,synth_cells,157143
rs_frame_dec-b1,timed_endpoints,148079
rs_frame_dec-b1,wire_length_um,1.50417e+07
