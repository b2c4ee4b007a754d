name,figure,value
rdo_quadrant,bench_burst_lost_hits,64
rdo_quadrant,bench_chain_gbps,2.4001
rdo_quadrant,bench_chain_latency_cycles,2
rdo_quadrant,bench_cycles,3291
rdo_quadrant,bench_local_latency_cycles,2
rdo_quadrant,cell_area_um2,254170
rdo_quadrant,core_area_um2,526724
rdo_quadrant,die_area_um2,541818
rdo_quadrant,excepted_endpoints,0
rdo_quadrant,exceptions,3
rdo_quadrant,hold_slack_ns,0.078543
rdo_quadrant,period_ns,13.333
rdo_quadrant,power_mw,10.9241
rdo_quadrant,setup_slack_ns,0.426748
rdo_quadrant,synth_cells,16531
rdo_quadrant,timed_endpoints,22707
rdo_quadrant,wire_length_um,1.1521e+06
revati_rdo,bench_burst_lost_hits,64
revati_rdo,bench_chain_gbps,2.4001
revati_rdo,bench_chain_latency_cycles,2
revati_rdo,bench_cycles,3291
revati_rdo,bench_local_latency_cycles,2
revati_rdo,cell_area_um2,204023
revati_rdo,core_area_um2,4.49813e+06
revati_rdo,die_area_um2,4.51812e+06
revati_rdo,excepted_endpoints,560
revati_rdo,exceptions,10
revati_rdo,hold_slack_ns,0.101849
revati_rdo,max_delays_ns,18.333
revati_rdo,period_ns,13.333
revati_rdo,power_mw,115.533
revati_rdo,setup_slack_ns,0.030484
revati_rdo,synth_cells,12584
revati_rdo,timed_endpoints,15085
revati_rdo,wire_length_um,1.49375e+06
