name,figure,value
tceq_sc,bench_cycles,5141
tceq_sc,cell_area_um2,3572.68
tceq_sc,core_area_um2,5884.6
tceq_sc,die_area_um2,6240.82
tceq_sc,excepted_endpoints,0
tceq_sc,exceptions,3
tceq_sc,hold_slack_ns,0.00523
tceq_sc,period_ns,1.25
tceq_sc,power_mw,10.0789
tceq_sc,setup_slack_ns,0.261658
tceq_sc,synth_cells,22418
tceq_sc,timed_endpoints,18485
tceq_sc,wire_length_um,112293
