name,figure,value
meuse_mcr,bench_detect_latency,8
meuse_mcr,bench_e2e_latency,380
meuse_mcr,bench_frame_clocks,352
meuse_mcr,cell_area_um2,762542
meuse_mcr,core_area_um2,2.01976e+06
meuse_mcr,detect_latency_spread,0
meuse_mcr,die_area_um2,2.06657e+06
meuse_mcr,e2e_latency_spread,0
meuse_mcr,excepted_endpoints,345
meuse_mcr,exceptions,16
meuse_mcr,hold_slack_ns,0.067382
meuse_mcr,max_delays_ns,7.1
meuse_mcr,period_ns,7.102
meuse_mcr,power_mw,54.1426
meuse_mcr,setup_slack_ns,0.055495
meuse_mcr,synth_cells,31815
meuse_mcr,timed_endpoints,33405
meuse_mcr,wire_length_um,2.51985e+06
