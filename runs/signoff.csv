name,figure,value
ouse_acq,bench_candidate_cycles,21498
ouse_acq,cell_area_um2,679908
ouse_acq,core_area_um2,1.47117e+06
ouse_acq,die_area_um2,1.53692e+06
ouse_acq,excepted_endpoints,9614
ouse_acq,exceptions,16
ouse_acq,hold_slack_ns,0.100164
ouse_acq,max_delays_ns,46.982
ouse_acq,period_ns,6.982
ouse_acq,power_mw,84.1465
ouse_acq,setup_slack_ns,0.116937
ouse_acq,synth_cells,38785
ouse_acq,timed_endpoints,30128
ouse_acq,wire_length_um,1.82011e+06
