name,figure,value
flrx,bench_cycles_per_sample,16
flrx,bench_stop_ack_cycles_max,4
flrx,bench_traffic_end_ns,3937
flrx,cell_area_um2,694790
flrx,clock_and_register_power_mw,25.7418
flrx,core_area_um2,6.35156e+06
flrx,die_area_um2,6.45925e+06
flrx,excepted_endpoints,642
flrx,exceptions,20
flrx,hold_slack_ns,0.080812
flrx,max_delays_ns,146
flrx,period_ns,12
flrx,power_mw,80.675
flrx,setup_slack_ns,2.54287
flrx,synth_cells,49038
flrx,timed_endpoints,99256
flrx,wire_length_um,2.7165e+06
flrx_100mhz,bench_cycles_per_sample,16
flrx_100mhz,bench_stop_ack_cycles_max,4
flrx_100mhz,bench_traffic_end_ns,3934
flrx_100mhz,cell_area_um2,694790
flrx_100mhz,clock_and_register_power_mw,30.2874
flrx_100mhz,core_area_um2,6.35156e+06
flrx_100mhz,die_area_um2,6.45925e+06
flrx_100mhz,excepted_endpoints,642
flrx_100mhz,exceptions,20
flrx_100mhz,hold_slack_ns,0.080812
flrx_100mhz,max_delays_ns,120
flrx_100mhz,period_ns,10
flrx_100mhz,power_mw,87.0087
flrx_100mhz,setup_slack_ns,0.602873
flrx_100mhz,synth_cells,49038
flrx_100mhz,timed_endpoints,99256
flrx_100mhz,wire_length_um,2.7165e+06
flrx_eco1,bench_cycles_per_sample,16
flrx_eco1,bench_stop_ack_cycles_max,4
flrx_eco1,bench_traffic_end_ns,3937
flrx_eco1,cell_area_um2,674074
flrx_eco1,core_area_um2,6.35156e+06
flrx_eco1,die_area_um2,6.45925e+06
flrx_eco1,excepted_endpoints,446
flrx_eco1,exceptions,17
flrx_eco1,hold_slack_ns,0.067231
flrx_eco1,max_delays_ns,146
flrx_eco1,period_ns,12
flrx_eco1,power_mw,148.942
flrx_eco1,setup_slack_ns,1.24238
flrx_eco1,synth_cells,44621
flrx_eco1,timed_endpoints,60218
flrx_eco1,wire_length_um,2.52879e+06
