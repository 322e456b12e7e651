name,figure,value
tceq_sc,bench_cycles,5141
tceq_sc,cell_area_um2,3530.08
tceq_sc,core_area_um2,5884.6
tceq_sc,die_area_um2,6240.82
tceq_sc,excepted_endpoints,0
tceq_sc,exceptions,3
tceq_sc,hold_slack_ns,0.003916
tceq_sc,period_ns,1.25
tceq_sc,power_mw,9.94621
tceq_sc,setup_slack_ns,0.189963
tceq_sc,synth_cells,22418
tceq_sc,timed_endpoints,18485
tceq_sc,wire_length_um,111983
tceq_sc_eco1,bench_cycles,5141
tceq_sc_eco1,cell_area_um2,3530.08
tceq_sc_eco1,core_area_um2,5884.6
tceq_sc_eco1,die_area_um2,6240.82
tceq_sc_eco1,excepted_endpoints,0
tceq_sc_eco1,exceptions,3
tceq_sc_eco1,hold_slack_ns,0.003916
tceq_sc_eco1,period_ns,1.25
tceq_sc_eco1,power_mw,9.94625
tceq_sc_eco1,setup_slack_ns,0.189963
tceq_sc_eco1,synth_cells,22407
tceq_sc_eco1,timed_endpoints,18485
tceq_sc_eco1,wire_length_um,112011
tceq_sc_g900,bench_cycles,5141
tceq_sc_g900,cell_area_um2,3511.05
tceq_sc_g900,core_area_um2,5884.6
tceq_sc_g900,die_area_um2,6240.82
tceq_sc_g900,excepted_endpoints,0
tceq_sc_g900,exceptions,3
tceq_sc_g900,hold_slack_ns,0.004251
tceq_sc_g900,period_ns,1.11
tceq_sc_g900,power_mw,11.161
tceq_sc_g900,setup_slack_ns,0.130741
tceq_sc_g900,synth_cells,22394
tceq_sc_g900,timed_endpoints,18485
tceq_sc_g900,wire_length_um,112765
tceq_top,bench_cycles,6937
tceq_top,bench_decoded_mbps,44800
tceq_top,cell_area_um2,2972.13
tceq_top,core_area_um2,10866.2
tceq_top,die_area_um2,64888.9
tceq_top,excepted_endpoints,2302
tceq_top,exceptions,15
tceq_top,hold_slack_ns,0.00063
tceq_top,max_delays_ns,11.25
tceq_top,period_ns,1.25
tceq_top,power_mw,154.268
tceq_top,setup_slack_ns,0.123105
tceq_top,synth_cells,14202
tceq_top,timed_endpoints,29453
tceq_top,wire_length_um,290012
tceq_top_eco1,bench_cycles,6937
tceq_top_eco1,bench_decoded_mbps,44800
tceq_top_eco1,cell_area_um2,2972.13
tceq_top_eco1,core_area_um2,10866.2
tceq_top_eco1,die_area_um2,64888.9
tceq_top_eco1,excepted_endpoints,2302
tceq_top_eco1,exceptions,15
tceq_top_eco1,hold_slack_ns,0.00063
tceq_top_eco1,max_delays_ns,11.25
tceq_top_eco1,period_ns,1.25
tceq_top_eco1,power_mw,154.269
tceq_top_eco1,setup_slack_ns,0.123096
tceq_top_eco1,synth_cells,14202
tceq_top_eco1,timed_endpoints,29453
tceq_top_eco1,wire_length_um,290012
tceq_top_g900,bench_cycles,7095
tceq_top_g900,bench_decoded_mbps,50450
tceq_top_g900,cell_area_um2,3044.32
tceq_top_g900,core_area_um2,10866.2
tceq_top_g900,die_area_um2,64888.9
tceq_top_g900,energy_pj_per_bit,3.37312
tceq_top_g900,excepted_endpoints,2302
tceq_top_g900,exceptions,15
tceq_top_g900,hold_slack_ns,0.005243
tceq_top_g900,max_delays_ns,11.11
tceq_top_g900,period_ns,1.11
tceq_top_g900,power_mw,170.174
tceq_top_g900,setup_slack_ns,0.106391
tceq_top_g900,synth_cells,14213
tceq_top_g900,timed_endpoints,29447
tceq_top_g900,wire_length_um,345730
tceq_top_l256,bench_cycles,7181
tceq_top_l256,bench_decoded_mbps,50450
tceq_top_l256,cell_area_um2,3505.78
tceq_top_l256,core_area_um2,14774.2
tceq_top_l256,die_area_um2,67957.3
tceq_top_l256,energy_pj_per_bit,3.38786
tceq_top_l256,excepted_endpoints,3494
tceq_top_l256,exceptions,15
tceq_top_l256,hold_slack_ns,0.004883
tceq_top_l256,max_delays_ns,11.11
tceq_top_l256,period_ns,1.11
tceq_top_l256,power_mw,170.917
tceq_top_l256,setup_slack_ns,0.099613
tceq_top_l256,synth_cells,16290
tceq_top_l256,timed_endpoints,32584
tceq_top_l256,wire_length_um,384321
