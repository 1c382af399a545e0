name,figure,value
crozon_fec,bench_pcs_blocks_per_kcycle,1470.6
crozon_fec,cell_area_um2,4092.72
crozon_fec,core_area_um2,103084
crozon_fec,die_area_um2,104548
crozon_fec,excepted_endpoints,948
crozon_fec,exceptions,10
crozon_fec,hold_slack_ns,0.012551
crozon_fec,max_delays_ns,10.5
crozon_fec,period_ns,0.941
crozon_fec,power_mw,376.105
crozon_fec,setup_slack_ns,0.063799
crozon_fec,synth_cells,20301
crozon_fec,timed_endpoints,27496
crozon_fec,wire_length_um,400432
crozon_fec_eco1,bench_pcs_blocks_per_kcycle,1470.6
crozon_fec_eco1,cell_area_um2,4114.46
crozon_fec_eco1,core_area_um2,107051
crozon_fec_eco1,die_area_um2,108543
crozon_fec_eco1,excepted_endpoints,4
crozon_fec_eco1,exceptions,8
crozon_fec_eco1,hold_slack_ns,0.013263
crozon_fec_eco1,max_delays_ns,0.5
crozon_fec_eco1,period_ns,0.941
crozon_fec_eco1,power_mw,391.628
crozon_fec_eco1,setup_slack_ns,0.064552
crozon_fec_eco1,synth_cells,20888
crozon_fec_eco1,timed_endpoints,27415
crozon_fec_eco1,wire_length_um,402156
fec_port,bench_pcs_blocks_per_kcycle,1470.6
fec_port,cell_area_um2,6222.09
fec_port,core_area_um2,17454
fec_port,die_area_um2,18065.2
fec_port,excepted_endpoints,0
fec_port,exceptions,2
fec_port,hold_slack_ns,0.013432
fec_port,period_ns,0.941
fec_port,power_mw,86.3659
fec_port,setup_slack_ns,0.086107
fec_port,synth_cells,34541
fec_port,timed_endpoints,36598
fec_port,wire_length_um,296468
fec_port_eco1,bench_pcs_blocks_per_kcycle,1470.6
fec_port_eco1,cell_area_um2,6479.06
fec_port_eco1,core_area_um2,18270.5
fec_port_eco1,die_area_um2,18895.7
fec_port_eco1,excepted_endpoints,0
fec_port_eco1,exceptions,2
fec_port_eco1,hold_slack_ns,0.014505
fec_port_eco1,period_ns,0.941
fec_port_eco1,power_mw,89.9039
fec_port_eco1,setup_slack_ns,0.070757
fec_port_eco1,synth_cells,37044
fec_port_eco1,timed_endpoints,35853
fec_port_eco1,wire_length_um,296067
