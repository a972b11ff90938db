name,figure,value
ouse_acq,bench_candidate_cycles,21498
ouse_acq,cell_area_um2,661811
ouse_acq,core_area_um2,1.47117e+06
ouse_acq,die_area_um2,1.53692e+06
ouse_acq,excepted_endpoints,9614
ouse_acq,exceptions,16
ouse_acq,hold_slack_ns,0.099883
ouse_acq,max_delays_ns,46.982
ouse_acq,period_ns,6.982
ouse_acq,power_mw,83.1183
ouse_acq,setup_slack_ns,0.220895
ouse_acq,synth_cells,38785
ouse_acq,timed_endpoints,30128
ouse_acq,wire_length_um,1.73789e+06
