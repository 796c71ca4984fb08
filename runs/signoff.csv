name,figure,value
gfast_fec,bench_coded_mbps,1600.9
gfast_fec,bench_delivered_mbps,1600.9
gfast_fec,cell_area_um2,1.99555e+06
gfast_fec,core_area_um2,5.61092e+06
gfast_fec,die_area_um2,5.71717e+06
gfast_fec,excepted_endpoints,316
gfast_fec,exceptions,12
gfast_fec,hold_slack_ns,0.048876
gfast_fec,max_delays_ns,49.435
gfast_fec,period_ns,9.435
gfast_fec,power_mw,102.643
gfast_fec,setup_slack_ns,0.072718
gfast_fec,synth_cells,91773
gfast_fec,timed_endpoints,71874
gfast_fec,wire_length_um,7.27015e+06
