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
