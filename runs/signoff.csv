name,figure,value
pujili_ldpc,bench_info_mbps,466.56
pujili_ldpc,bench_latency_cycles,296
pujili_ldpc,cell_area_um2,4.16361e+06
pujili_ldpc,core_area_um2,8.76632e+06
pujili_ldpc,die_area_um2,8.89626e+06
pujili_ldpc,die_aspect,1.6
pujili_ldpc,excepted_endpoints,2790
pujili_ldpc,exceptions,7
pujili_ldpc,hold_slack_ns,0.106756
pujili_ldpc,max_delays_ns,26.43
pujili_ldpc,period_ns,6.43
pujili_ldpc,power_mw,453.817
pujili_ldpc,setup_slack_ns,0.06701
pujili_ldpc,synth_cells,189115
pujili_ldpc,timed_endpoints,119557
pujili_ldpc,wire_length_um,1.93171e+07
