name,figure,value
gfast_fec,bench_coded_mbps,1600.9
gfast_fec,bench_delivered_mbps,1600.9
gfast_fec,cell_area_um2,2.01095e+06
gfast_fec,core_area_um2,6.12295e+06
gfast_fec,die_area_um2,6.23392e+06
gfast_fec,excepted_endpoints,316
gfast_fec,exceptions,12
gfast_fec,hold_slack_ns,0.026582
gfast_fec,max_delays_ns,49.435
gfast_fec,period_ns,9.435
gfast_fec,power_mw,103.345
gfast_fec,setup_slack_ns,0.122064
gfast_fec,synth_cells,93004
gfast_fec,timed_endpoints,72872
gfast_fec,wire_length_um,7.21179e+06
