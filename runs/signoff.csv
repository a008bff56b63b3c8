name,figure,value
pujili_ldpc,bench_info_mbps,466.56
pujili_ldpc,bench_latency_cycles,296
pujili_ldpc,cell_area_um2,3.89413e+06
pujili_ldpc,core_area_um2,8.76632e+06
pujili_ldpc,die_area_um2,8.89626e+06
pujili_ldpc,die_aspect,1.6
pujili_ldpc,excepted_endpoints,2552
pujili_ldpc,exceptions,7
pujili_ldpc,hold_slack_ns,0.167532
pujili_ldpc,max_delays_ns,26.43
pujili_ldpc,period_ns,6.43
pujili_ldpc,power_mw,422.82
pujili_ldpc,setup_slack_ns,0.09952
pujili_ldpc,synth_cells,177868
pujili_ldpc,timed_endpoints,115645
pujili_ldpc,wire_length_um,1.74835e+07
