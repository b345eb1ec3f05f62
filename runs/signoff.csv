name,figure,value
lca,bench_cycles,23642
lca,bench_msps,1394
lca,cell_area_um2,11877.7
lca,core_area_um2,35404.6
lca,die_area_um2,35404.6
lca,excepted_endpoints,894
lca,exceptions,14
lca,hold_slack_ns,0.003575
lca,max_delays_ns,5.667
lca,period_ns,0.667
lca,power_mw,96.64
lca,setup_slack_ns,0.022199
lca,synth_cells,70658
lca,timed_endpoints,65098
lca,wire_length_um,378244
lca-eco,bench_cycles,25441
lca-eco,bench_msps,1394
lca-eco,cell_area_um2,11942.6
lca-eco,core_area_um2,35404.6
lca-eco,die_area_um2,35404.6
lca-eco,excepted_endpoints,1038
lca-eco,exceptions,14
lca-eco,hold_slack_ns,0.003575
lca-eco,max_delays_ns,5.667
lca-eco,period_ns,0.667
lca-eco,power_mw,95.5114
lca-eco,setup_slack_ns,0.022198
lca-eco,synth_cells,70464
lca-eco,timed_endpoints,65542
lca-eco,wire_length_um,386411
lca_1600,bench_cycles,25935
lca_1600,bench_msps,1488
lca_1600,cell_area_um2,12010.8
lca_1600,core_area_um2,35404.6
lca_1600,die_area_um2,35404.6
lca_1600,excepted_endpoints,1038
lca_1600,exceptions,14
lca_1600,hold_slack_ns,0.00263
lca_1600,max_delays_ns,5.625
lca_1600,period_ns,0.625
lca_1600,power_mw,99.5695
lca_1600,setup_slack_ns,0.014714
lca_1600,synth_cells,71618
lca_1600,timed_endpoints,65542
lca_1600,wire_length_um,392410
lca_1600_lp,bench_cycles,25935
lca_1600_lp,bench_msps,1488
lca_1600_lp,cell_area_um2,10469.8
lca_1600_lp,core_area_um2,35404.6
lca_1600_lp,die_area_um2,35404.6
lca_1600_lp,excepted_endpoints,1038
lca_1600_lp,exceptions,14
lca_1600_lp,hold_slack_ns,0.007916
lca_1600_lp,max_delays_ns,5.625
lca_1600_lp,period_ns,0.625
lca_1600_lp,power_mw,74.4238
lca_1600_lp,setup_slack_ns,0.006437
lca_1600_lp,synth_cells,51853
lca_1600_lp,timed_endpoints,66602
lca_1600_lp,wire_length_um,330760
lca_compact,bench_cycles,25935
lca_compact,bench_msps,1488
lca_compact,cell_area_um2,10606
lca_compact,core_area_um2,29957.7
lca_compact,die_area_um2,29957.7
lca_compact,excepted_endpoints,1038
lca_compact,exceptions,14
lca_compact,hold_slack_ns,0.007151
lca_compact,max_delays_ns,5.625
lca_compact,period_ns,0.625
lca_compact,power_mw,76.0391
lca_compact,setup_slack_ns,0.010963
lca_compact,synth_cells,51853
lca_compact,timed_endpoints,66602
lca_compact,wire_length_um,342560
lca_compact-eco,bench_cycles,25935
lca_compact-eco,bench_msps,1488
lca_compact-eco,cell_area_um2,10606
lca_compact-eco,core_area_um2,29957.7
lca_compact-eco,die_area_um2,29957.7
lca_compact-eco,excepted_endpoints,1038
lca_compact-eco,exceptions,14
lca_compact-eco,hold_slack_ns,0.007359
lca_compact-eco,max_delays_ns,5.625
lca_compact-eco,period_ns,0.625
lca_compact-eco,power_mw,76.1978
lca_compact-eco,setup_slack_ns,0.010353
lca_compact-eco,synth_cells,51933
lca_compact-eco,timed_endpoints,66602
lca_compact-eco,wire_length_um,343242
lca_compact-edge,bench_cycles,25935
lca_compact-edge,bench_msps,1488
lca_compact-edge,cell_area_um2,10606
lca_compact-edge,core_area_um2,29957.7
lca_compact-edge,die_area_um2,29957.7
lca_compact-edge,excepted_endpoints,1034
lca_compact-edge,exceptions,14
lca_compact-edge,hold_slack_ns,0.007456
lca_compact-edge,max_delays_ns,5.625
lca_compact-edge,period_ns,0.625
lca_compact-edge,power_mw,76.1977
lca_compact-edge,setup_slack_ns,0.010131
lca_compact-edge,synth_cells,51997
lca_compact-edge,timed_endpoints,66602
lca_compact-edge,wire_length_um,343233
