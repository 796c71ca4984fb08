name,figure,value
gfast_fec,bench_coded_mbps,1600.9
gfast_fec,bench_delivered_mbps,1600.9
gfast_fec,cell_area_um2,1.99905e+06
gfast_fec,core_area_um2,6.12295e+06
gfast_fec,die_area_um2,6.23392e+06
gfast_fec,excepted_endpoints,316
gfast_fec,exceptions,12
gfast_fec,hold_slack_ns,0.026821
gfast_fec,max_delays_ns,49.435
gfast_fec,period_ns,9.435
gfast_fec,power_mw,103.195
gfast_fec,setup_slack_ns,0.095793
gfast_fec,synth_cells,92580
gfast_fec,timed_endpoints,72866
gfast_fec,wire_length_um,7.16196e+06
