name,figure,value
crozon_fec,bench_pcs_blocks_per_kcycle,1470.6
crozon_fec,cell_area_um2,4540.47
crozon_fec,core_area_um2,114171
crozon_fec,die_area_um2,115712
crozon_fec,excepted_endpoints,4
crozon_fec,exceptions,8
crozon_fec,hold_slack_ns,0.016627
crozon_fec,max_delays_ns,0.5
crozon_fec,period_ns,0.941
crozon_fec,power_mw,393.285
crozon_fec,setup_slack_ns,0.048651
crozon_fec,synth_cells,20888
crozon_fec,timed_endpoints,27415
crozon_fec,wire_length_um,420680
fec_port,bench_pcs_blocks_per_kcycle,1470.6
fec_port,cell_area_um2,6449.29
fec_port,core_area_um2,19744.2
fec_port,die_area_um2,20393.9
fec_port,excepted_endpoints,0
fec_port,exceptions,2
fec_port,hold_slack_ns,0.01349
fec_port,period_ns,0.941
fec_port,power_mw,89.8764
fec_port,setup_slack_ns,0.042195
fec_port,synth_cells,37131
fec_port,timed_endpoints,35853
fec_port,wire_length_um,298047
