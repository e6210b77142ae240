name,figure,value
spf,bench_block_cycles,4422
spf,cell_area_um2,1.06707e+06
spf,core_area_um2,3.7692e+06
spf,die_area_um2,3.9535e+06
spf,excepted_endpoints,1292
spf,exceptions,11
spf,frames_per_second_384_rows,67.7248
spf,hold_slack_ns,0.049903
spf,max_delays_ns,33.05
spf,period_ns,8.695
spf,power_mw,43.1652
spf,setup_slack_ns,0.199118
spf,synth_cells,109456
spf,timed_endpoints,35729
spf,wire_length_um,3.67572e+06
spf_motion,bench_block_cycles,4422
spf_motion,cell_area_um2,1.0574e+06
spf_motion,core_area_um2,3.7692e+06
spf_motion,die_area_um2,3.9535e+06
spf_motion,excepted_endpoints,1158
spf_motion,exceptions,11
spf_motion,frames_per_second_384_rows,67.7248
spf_motion,hold_slack_ns,0.041419
spf_motion,max_delays_ns,33.05
spf_motion,period_ns,8.695
spf_motion,power_mw,43.2982
spf_motion,setup_slack_ns,0.033245
spf_motion,synth_cells,109611
spf_motion,timed_endpoints,35726
spf_motion,wire_length_um,3.77416e+06
