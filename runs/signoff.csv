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
tceq_top,bench_cycles,6937
tceq_top,bench_decoded_mbps,44800
tceq_top,cell_area_um2,3185.9
tceq_top,core_area_um2,10866.2
tceq_top,die_area_um2,64888.9
tceq_top,excepted_endpoints,2302
tceq_top,exceptions,15
tceq_top,hold_slack_ns,0.004687
tceq_top,max_delays_ns,11.25
tceq_top,period_ns,1.25
tceq_top,power_mw,155.531
tceq_top,setup_slack_ns,0.269661
tceq_top,synth_cells,14210
tceq_top,timed_endpoints,29453
tceq_top,wire_length_um,294270
