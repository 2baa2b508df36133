name,figure,value
meuse_mcr-1.2,bench_detect_latency,8
meuse_mcr-1.2,bench_e2e_latency,380
meuse_mcr-1.2,bench_frame_clocks,352
meuse_mcr-1.2,cell_area_um2,762542
meuse_mcr-1.2,core_area_um2,2.01976e+06
meuse_mcr-1.2,detect_latency_spread,0
meuse_mcr-1.2,die_area_um2,2.06657e+06
meuse_mcr-1.2,e2e_latency_spread,0
meuse_mcr-1.2,excepted_endpoints,345
meuse_mcr-1.2,exceptions,16
meuse_mcr-1.2,hold_slack_ns,0.067382
meuse_mcr-1.2,max_delays_ns,7.1
meuse_mcr-1.2,period_ns,7.102
meuse_mcr-1.2,power_mw,54.1426
meuse_mcr-1.2,setup_slack_ns,0.055495
meuse_mcr-1.2,synth_cells,31815
meuse_mcr-1.2,timed_endpoints,33405
meuse_mcr-1.2,wire_length_um,2.51985e+06
meuse_mcr-1.2.1,bench_detect_latency,8
meuse_mcr-1.2.1,bench_e2e_latency,380
meuse_mcr-1.2.1,bench_frame_clocks,352
meuse_mcr-1.2.1,cell_area_um2,762542
meuse_mcr-1.2.1,core_area_um2,2.01976e+06
meuse_mcr-1.2.1,detect_latency_spread,0
meuse_mcr-1.2.1,die_area_um2,2.06657e+06
meuse_mcr-1.2.1,e2e_latency_spread,0
meuse_mcr-1.2.1,excepted_endpoints,345
meuse_mcr-1.2.1,exceptions,16
meuse_mcr-1.2.1,hold_slack_ns,0.067382
meuse_mcr-1.2.1,max_delays_ns,7.1
meuse_mcr-1.2.1,period_ns,7.102
meuse_mcr-1.2.1,power_mw,54.1427
meuse_mcr-1.2.1,setup_slack_ns,0.055495
meuse_mcr-1.2.1,synth_cells,31815
meuse_mcr-1.2.1,timed_endpoints,33405
meuse_mcr-1.2.1,wire_length_um,2.51986e+06
meuse_mcr-1.2.2,bench_detect_latency,8
meuse_mcr-1.2.2,bench_e2e_latency,380
meuse_mcr-1.2.2,bench_frame_clocks,352
meuse_mcr-1.2.2,cell_area_um2,762542
meuse_mcr-1.2.2,core_area_um2,2.01976e+06
meuse_mcr-1.2.2,detect_latency_spread,0
meuse_mcr-1.2.2,die_area_um2,2.06657e+06
meuse_mcr-1.2.2,e2e_latency_spread,0
meuse_mcr-1.2.2,excepted_endpoints,345
meuse_mcr-1.2.2,exceptions,16
meuse_mcr-1.2.2,hold_slack_ns,0.066581
meuse_mcr-1.2.2,max_delays_ns,7.1
meuse_mcr-1.2.2,period_ns,7.102
meuse_mcr-1.2.2,power_mw,54.1428
meuse_mcr-1.2.2,setup_slack_ns,0.055495
meuse_mcr-1.2.2,synth_cells,31764
meuse_mcr-1.2.2,timed_endpoints,33405
meuse_mcr-1.2.2,wire_length_um,2.52037e+06
