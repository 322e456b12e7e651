run,level,stage,figure,value,unit,corner,note
top-fp-01,tceq_top,power,die_width,235.872,um,,stand-in partition outline
top-fp-01,tceq_top,power,die_height,273.780,um,,
top-fp-01,tceq_top,power,utilization_own,51.5,%,,plan 52
top-fp-01,tceq_top,power,channel,3.13,um,,limit 12
top-fp-01,tceq_top,power,spine,48.06,um,,
top-fp-01,tceq_top,power,ir_drop_vdd,0.89,%,TT,planning powers
top-fp-01,tceq_top,power,ir_drop_vss,0.75,%,TT,planning powers
sc-01,tceq_sc,place_repair,date,2026-12-20,,,first partition RTL (TAPS = 3)
sc-01,tceq_sc,place_repair,wns_clk_dsp,292.1,ps,SS,ideal clocks; placement parasitics
sc-01,tceq_sc,place_repair,wns_clk_half,438.2,ps,SS,ideal clocks
sc-01,tceq_sc,place_repair,tns,0,ps,SS,
sc-01,tceq_sc,place_repair,hold,-10.5,ps,SS,before the tree; repaired after it
sc-01,tceq_sc,place_repair,overflow,,tracks,,not routed
sc-01,tceq_sc,place_repair,drc,,markers,,not routed
sc-01,tceq_sc,place_repair,area,2883.2,um2,,cells; 58.3% of the core
sc-02,tceq_sc,clock_repair,date,2026-12-20,,,hold margin 15 ps against 5 ps (TAPS = 3)
sc-02,tceq_sc,clock_repair,hold_cells_margin_15,2614,cells,SS FF,utilization 62.6%
sc-02,tceq_sc,clock_repair,hold_cells_margin_5,787,cells,SS FF,utilization 60.4%; kept
sc-02,tceq_sc,clock_repair,wns_clk_dsp,259.0,ps,SS,either margin
sc-02,tceq_sc,clock_repair,tns,0,ps,SS,
sc-02,tceq_sc,clock_repair,hold,5.0,ps,SS FF,margin 5
sc-02,tceq_sc,clock_repair,area,2990.7,um2,,margin 5
sc-03,tceq_sc,final,date,2026-12-20,,,TAPS = 4; placement density 0.70
sc-03,tceq_sc,global_route,overflow,1,tracks,,M4; tightest area 99% full near (18.2; 21.7) um
sc-03,tceq_sc,detailed_route,drc,0,markers,,
sc-03,tceq_sc,final,wns_clk_dsp,262.5,ps,SS,signoff slack on extracted wires
sc-03,tceq_sc,final,tns,0,ps,SS,signoff
sc-03,tceq_sc,final,hold,6.8,ps,FF,signoff; the flow's own extraction read -9.1
sc-03,tceq_sc,final,area,3588.3,um2,,61.0% of the core
sc-04,tceq_sc,final,date,2026-12-20,,,placement density 0.64
sc-04,tceq_sc,place_repair,wns_clk_dsp,257.1,ps,SS,ideal clocks; the CI stage
sc-04,tceq_sc,place_repair,wns_clk_half,423.2,ps,SS,ideal clocks
sc-04,tceq_sc,global_route,wns_clk_dsp,232.9,ps,SS,propagated clocks; global-route parasitics
sc-04,tceq_sc,global_route,overflow,0,tracks,,31.8% of M2-M5
sc-04,tceq_sc,detailed_route,drc,0,markers,,signoff routing 6 of 6
sc-04,tceq_sc,final,wns_clk_dsp,257.6,ps,SS,signoff slack on extracted wires
sc-04,tceq_sc,final,tns,0,ps,SS,signoff
sc-04,tceq_sc,final,hold,7.0,ps,FF,signoff; the flow's own extraction read -7.3
sc-04,tceq_sc,final,area,3610.8,um2,,62.0% of the core (signoff)
sc-04,tceq_sc,final,clock_latency,147.4,ps,SS,signoff; limit 300
sc-04,tceq_sc,final,clock_skew,15.9,ps,SS,signoff; limit 70
sc-05,tceq_sc,final,date,2026-12-20,,,port buffers; extraction with the vias' resistance
sc-05,tceq_sc,place_repair,wns_clk_dsp,243.0,ps,SS,ideal clocks; 218 input and 71 output buffers
sc-05,tceq_sc,final,wns_clk_dsp,261.7,ps,SS,signoff; the flow's final report +250.9
sc-05,tceq_sc,final,tns,0,ps,SS,signoff
sc-05,tceq_sc,final,hold,5.2,ps,FF,signoff; the flow's final report +5.4 (was -18.2 before the vias' resistance)
sc-05,tceq_sc,global_route,overflow,0,tracks,,
sc-05,tceq_sc,detailed_route,drc,0,markers,,signoff routing 6 of 6; drc 3 of 3
sc-05,tceq_sc,final,area,3572.7,um2,,60.7% of the core
sc-05,tceq_sc,final,power,10.12,mW,TT,signoff workload test=workload lane=2
sc-05,tceq_sc,final,ir_drop,0.17,%,TT,signoff; limit 1.8
top-pr-01,tceq_top,floorplan,die_width,237.600,um,,partition views
top-pr-01,tceq_top,floorplan,die_height,271.620,um,,
top-pr-01,tceq_top,floorplan,utilization_own,51.3,%,,plan 52
top-pr-01,tceq_top,floorplan,channel,3.24,um,,limit 12
top-pr-01,tceq_top,power,ir_drop_vdd,1.11,%,TT,planning powers with pads
top-pr-01,tceq_top,place_repair,setup_slack_clk_dsp,257.9,ps,SS,
top-pr-01,tceq_top,clock_tree,partition_clock_max,208.6,ps,SS,limit 220
top-pr-01,tceq_top,detailed_route,cells,23020,,,
top-pr-01,tceq_top,detailed_route,router_violations,0,,,
top-pr-01,tceq_top,signoff,setup_slack,174.3,ps,SS,extracted
top-pr-01,tceq_top,signoff,hold_slack,1.8,ps,FF,extracted
top-pr-01,tceq_top,signoff,ir_drop,0.80,%,TT,fed at all M9 pins
top-pr-01,tceq_top,signoff,clock_skew,118,ps,,
top-pr-02,tceq_top,clock_tree,delay_cells_clk_half,5,,SS,behind the gate
top-pr-02,tceq_top,clock_tree,delay_cells_clk_qtr,5,,SS,behind the gate; its tree 3 levels (was 10)
top-pr-02,tceq_top,clock_tree,partition_insertion,135.8,ps,SS,mean of 2411 registers inside the partition
top-pr-02,tceq_top,clock_tree,partition_clock_max,224.6,ps,SS,estimate; extracted 194.3; limit 220
top-pr-02,tceq_top,detailed_route,cells,25309,,,
top-pr-02,tceq_top,detailed_route,hold_slack,8.1,ps,FF,flow with the vias' resistance
top-pr-02,tceq_top,signoff,setup_slack,258.3,ps,SS,extracted
top-pr-02,tceq_top,signoff,hold_slack,5.2,ps,FF,extracted
top-pr-02,tceq_top,signoff,ir_drop,1.67,%,TT,200 pad points; limit 1.2; pending
top-pr-02,tceq_top,signoff,port_skew_clk_dsp,35.7,ps,SS,limit 62.5
top-pr-02,tceq_top,clock_report,skew_dsp_qtr_derated,45.3,ps,SS,was 134.0; limit 100
top-pr-02,tceq_top,clock_report,skew_dsp_qtr_nominal,8.9,ps,SS,was 90.8; plan 50
top-pr-02,tceq_top,clock_report,skew_half_half_derated,80.8,ps,SS,was 89.4; limit 100
top-pr-02,tceq_top,clock_report,insertion_clk_qtr,333.5,ps,SS,latest derated; was 451.1; limit 714
top-pr-02,tceq_top,flat_timing,port_hold,29.7,ps,SS,was -29.7
top-pr-02,tceq_top,flat_timing,port_hold,14.8,ps,FF,was -14.9
top-pr-02,tceq_top,flat_timing,hold_slack,5.2,ps,FF,all paths
top-pr-02,tceq_top,area_report,utilization_own,57.5,%,,limit 58
top-pr-04,tceq_top,power,ir_drop_estimate_vdd,0.70,%,TT,power stage estimate of the new grid (old grid 1.60)
top-pr-04,tceq_top,signoff_groups,ir_drop_vdd,0.91,%,TT,was 1.67
top-pr-04,tceq_top,signoff_groups,ir_drop_vss,0.87,%,TT,was 1.54
top-pr-04,tceq_top,signoff_groups,setup_slack,244.9,ps,SS,
top-pr-04,tceq_top,signoff_groups,hold_slack,6.4,ps,FF,
top-pr-04,tceq_top,hold_census,hold_buffers_global_route,3726,count,,was 5468
top-pr-04,tceq_top,hold_census,hold_buffers_final,3747,count,,
top-pr-04,tceq_top,clock_report,skew_dsp_half_derated,95.7,ps,SS,limit 100
top-pr-05,tceq_top,clock_report,skew_dsp_half_derated,89.8,ps,SS,limit 100
top-pr-05,tceq_top,clock_report,skew_dsp_derated,89.2,ps,SS,limit 100
top-pr-05,tceq_top,clock_report,insertion_clk_dsp,369.6,ps,SS,limit 595
top-pr-05,tceq_top,flat_timing,hold_slack,3.7,ps,FF,ports
top-pr-05,tceq_top,crossings,hold_slack,8.5,ps,FF,clk_dsp to partition clk_half
top-pr-05,tceq_top,area_report,utilization_own,56.7,%,,limit 58
top-pr-05,tceq_top,area_report,own_instances,23649,count,,13000 planned
top-pr-05,both,area_report,chip_instances,220753,count,,237000 planned
top-pr-05,tceq_top,hold_census,hold_buffers_final,4498,count,,
signoff-top-03,tceq_top,ir,ir_drop_vdd,1.063,%,TT,limit 1.2
signoff-top-03,tceq_top,ir,ir_drop_vss,0.867,%,TT,limit 1.2
signoff-top-03,tceq_top,slack,setup_slack,270.0,ps,SS,
signoff-top-03,tceq_top,slack,hold_slack,5.0,ps,FF,
signoff-top-03,tceq_top,power,power,155.52,mW,TT,
signoff-sc-03,tceq_sc,slack,setup_slack,261.7,ps,SS,
signoff-sc-03,tceq_sc,slack,hold_slack,5.2,ps,FF,
signoff-sc-03,tceq_sc,ir,ir_drop,0.17,%,TT,limit 1.8
eco-01,tceq_top,eco,nets_taken_up,174,count,,new supply metal within 0.05 um
eco-01,tceq_top,eco,wires_changed,799,count,,taken up and moved by the router
eco-01,tceq_top,eco,router_violations,0,count,,
eco-01,tceq_top,eco,setup_slack,255.6,ps,SS,func; equal before and after
eco-01,tceq_top,eco,hold_slack,6.4,ps,FF,shift; 6.5 before
eco-01,tceq_top,ir,drop_vdd,0.855,%,TT,1.063 before; limit 1.2
eco-01,tceq_top,ir,drop_vss,0.867,%,TT,0.867 before; limit 1.2
top-pr-06,tceq_top,clock_report,skew_dsp_half_derated,90.1,ps,SS,limit 100
top-pr-06,tceq_top,clock_report,skew_dsp_derated,89.4,ps,SS,limit 100
top-pr-06,tceq_top,clock_report,insertion_clk_dsp,369.8,ps,SS,limit 595
top-pr-06,tceq_top,flat_timing,hold_slack,2.8,ps,FF,ports
top-pr-06,tceq_top,crossings,hold_slack,8.5,ps,FF,clk_dsp to partition clk_half
top-pr-06,tceq_top,area_report,own_instances,23649,count,,13000 planned
top-pr-06,both,area_report,chip_instances,220753,count,,237000 planned
top-pr-06,tceq_top,metal_only,front_end_layers_equal,37,count,,against the base rebuilt with an empty ECO list
top-pr-08,tceq_sc,signoff,setup_slack,190.0,ps,SS,
top-pr-08,tceq_sc,signoff,hold_slack,3.9,ps,FF,
top-pr-08,tceq_top,signoff,setup_slack,123.1,ps,SS,
top-pr-08,tceq_top,signoff,hold_slack,0.6,ps,FF,shift
top-pr-08,tceq_top,signoff,power,154.27,mW,TT,workload
top-pr-08,tceq_top,flat_timing,setup_slack,82.6,ps,SS,scan_out[8]
top-pr-08,tceq_top,flat_timing,hold_slack,3.0,ps,FF,ports
top-pr-08,tceq_top,area_report,own_instances,20026,count,,13000 planned
top-pr-08,both,area_report,chip_instances,213058,count,,237000 planned
top-pr-08,tceq_top,hold_census,hold_buffers,1859,count,,
top-pr-08,tceq_sc,hold_census,hold_buffers,541,count,,
eco-02,tceq_sc,eco,setup_slack,176.2,ps,SS,the ECO stage's scene func
eco-02,tceq_sc,eco,hold_slack,4.6,ps,FF,the ECO stage's scene func
eco-02,tceq_sc,eco,spare_setup_slack,390.3,ps,SS,paths through the two used spares
eco-02,tceq_sc,eco,spare_hold_slack,19.6,ps,FF,paths through the two used spares
eco-02,tceq_sc,eco,nets_rerouted,7,count,,
eco-02,tceq_sc,eco,cells_changed,0,count,,added removed resized moved
eco-02,tceq_sc,eco,router_violations,0,count,,
top-pr-09,tceq_sc,signoff,setup_slack,190.0,ps,SS,tceq_sc_eco1
top-pr-09,tceq_sc,signoff,hold_slack,3.9,ps,FF,tceq_sc_eco1
top-pr-09,tceq_top,signoff,setup_slack,123.1,ps,SS,tceq_top_eco1
top-pr-09,tceq_top,signoff,hold_slack,0.6,ps,FF,tceq_top_eco1
top-pr-09,tceq_top,signoff,power,154.27,mW,TT,workload
top-pr-09,tceq_top,flat_timing,setup_slack,83.4,ps,SS,scan_out[8]
top-pr-09,tceq_top,flat_timing,hold_slack,3.4,ps,FF,ports
top-pr-09,both,area_report,chip_instances,213058,count,,237000 planned
g900-01,tceq_top,flat_timing,setup_slack,-0.6,ps,SS,release 1.3's layout at 1110 ps; scan_out[8]
g900-01,tceq_top,flat_timing,setup_slack_r2r,36.2,ps,SS,release 1.3's layout at 1110 ps
g900-01,tceq_top,crossings,hold_slack,5.3,ps,FF,release 1.3's layout at 1110 ps
g900-02,tceq_sc,signoff,setup_slack,131.2,ps,SS,1111 ps
g900-02,tceq_sc,signoff,power,11.098,mW,TT,1111 ps
g900-02,tceq_top,eco_stage,setup_slack,-28.3,ps,SS,scan_out[25] after the routed hold stage at FF alone
g900-03,tceq_sc,hold_census,hold_buffers,385,count,,hold at FF alone
g900-03,tceq_sc,hold_census,hold_buffers,371,count,,SS and FF loaded
g900-03,tceq_top,hold_census,hold_buffers,2392,count,,hold at FF alone; after detailed route
g900-03,tceq_top,hold_census,hold_buffers,1757,count,,SS and FF loaded; after detailed route
g900-03,tceq_top,k2_corners,hold_misses_ff,1227,count,FF,FF alone; after the tree's repair
g900-03,tceq_top,k2_corners,hold_misses_ff,1226,count,FF,SS and FF loaded; after the tree's repair
g900-03,tceq_sc,k2_corners,hold_misses_ff,103,count,FF,either way
g900-03,tceq_top,signoff,power,169.78,mW,TT,copy of the configuration on the combined layouts
top-pr-10,tceq_sc,signoff,setup_slack,130.7,ps,SS,tceq_sc_g900 at 1110 ps
top-pr-10,tceq_sc,signoff,hold_slack,4.3,ps,FF,tceq_sc_g900
top-pr-10,tceq_sc,signoff,power,11.161,mW,TT,workload at 1110 ps
top-pr-10,tceq_top,signoff,setup_slack,153.1,ps,SS,tceq_top_g900 at 1110 ps; scan_out[8]
top-pr-10,tceq_top,signoff,hold_slack,6.3,ps,FF,tceq_top_g900
top-pr-10,tceq_top,signoff,power,170.26,mW,TT,workload at 1110 ps
top-pr-10,tceq_top,signoff,bench_decoded_mbps,50450,Mb/s,,+period_ns=1.11
top-pr-10,tceq_top,signoff,energy_pj_per_bit,3.3749,pJ/bit,TT,goal at most 3.4435
top-pr-10,tceq_top,flat_timing,setup_slack,121.3,ps,SS,clk_dsp
top-pr-10,tceq_top,flat_timing,setup_slack_r2r,123.9,ps,SS,clk_dsp
top-pr-10,tceq_top,flat_timing,hold_slack,5.0,ps,FF,clk_half_scN
top-pr-10,tceq_top,crossings,hold_slack,5.2,ps,FF,clk_half_scN to clk_dsp
top-pr-10,tceq_sc,hold_census,hold_buffers,371,count,,final
top-pr-10,tceq_top,hold_census,hold_buffers,1376,count,,final
top-pr-10,both,area_report,chip_instances,212435,count,,237000 planned
top-pr-10,both,make_signoff,duration,59,min,,fresh clone at 824b260
handoff-06,tceq_top,handoff_timing,setup_slack,159.5,ps,SS,sign-off 174.1
handoff-06,tceq_top,crossings,hold_slack,4.6,ps,FF,sign-off extraction
ci-03,both,make_ci,duration,896,s,,fresh clone of c25ccf1; empty HOME
l256-01,tceq_top,floorplan,die_area,72589,um2,,235.008 x 308.880 um; spine 85.32 um
l256-01,tceq_top,floorplan,utilization_own,41.2,%,,plan 52
l256-01,tceq_top,route_test,shorts_r90,522,count,,fakeram7_256x256 at R90: one a signal pin
l256-01,tceq_top,placement,setup_slack,186.4,ps,SS,clk_dsp; pins by the netlist
l256-02,tceq_top,final,hold_buffers,1860,count,,SRAM lead 30 ps
l256-02,tceq_top,final,hold_buffers,1278,count,,SRAM lead 36 ps
l256-02,tceq_top,clock_tree,sram_lead,27.1,ps,SS,lead 30 ps set
l256-02,tceq_top,clock_tree,sram_lead,42.9,ps,SS,lead 36 ps set
l256-02,tceq_top,signoff,setup_slack,61.2,ps,SS,scan_out[8]
l256-02,tceq_top,signoff,power,170.88,mW,TT,workload at 1110 ps
top-pr-11,tceq_sc,signoff,setup_slack,130.7,ps,SS,tceq_sc_g900 at 1110 ps; release 1.4's layout
top-pr-11,tceq_sc,signoff,hold_slack,4.3,ps,FF,tceq_sc_g900
top-pr-11,tceq_top,signoff,setup_slack,61.2,ps,SS,tceq_top_l256 at 1110 ps; scan_out[8]
top-pr-11,tceq_top,signoff,hold_slack,5.7,ps,FF,tceq_top_l256
top-pr-11,tceq_top,signoff,power,170.88,mW,TT,workload at 1110 ps
top-pr-11,tceq_top,signoff,energy_pj_per_bit,3.3872,pJ/bit,TT,goal at most 3.4435
top-pr-11,tceq_top,signoff,die_area,72589,um2,,goal at most 68500: pending
top-pr-11,tceq_top,signoff,ir_drop_vdd,0.916,%,TT,share 1.2
top-pr-11,tceq_top,signoff,ir_drop_vss,0.949,%,TT,share 1.2
top-pr-11,tceq_top,flat_timing,setup_slack,22.9,ps,SS,clk_dsp; scan_out[8]
top-pr-11,tceq_top,flat_timing,setup_slack_r2r,123.9,ps,SS,clk_dsp
top-pr-11,tceq_top,flat_timing,hold_slack,1.6,ps,FF,clk_dsp
top-pr-11,tceq_top,hold_census,hold_buffers,1278,count,,final
top-pr-11,both,area_report,chip_instances,214728,count,,237000 planned
top-pr-11,both,make_signoff,duration,40.3,min,,fresh clone at 6ccf43d
l256-03,tceq_top,floorplan,die_area,67957,um2,,235.008 x 289.170 um; spine 65.61 um
l256-03,tceq_top,floorplan,utilization_own,51.8,%,,plan 52
l256-03,tceq_top,power,ir_estimate_vdd,0.59,%,TT,planning powers
l256-03,tceq_top,power,ir_estimate_vss,0.78,%,TT,planning powers
l256-03,tceq_top,clock_tree,store_lead,7.2,ps,SS,a: gate placed by the placer; lead 36 ps set
l256-03,tceq_top,clock_tree,clk_half_late,43.3,ps,SS,a: after the branches joined
l256-03,tceq_top,clock_tree,history_lead,31.6,ps,SS,b: lead 36 ps set
l256-03,tceq_top,clock_tree,history_lead,47.5,ps,SS,c: lead 42 ps set
l256-03,tceq_top,clock_tree,store_lead,42.1,ps,SS,b and c
l256-03,tceq_top,final,hold_buffers,1759,count,,a
l256-03,tceq_top,final,hold_buffers,1699,count,,b
l256-03,tceq_top,final,hold_buffers,1132,count,,c
l256-03,tceq_top,global_route,edges_over_adjusted,608,count,,c; all with free tracks
l256-03,tceq_top,signoff,setup_slack,85.4,ps,SS,c; partial run
l256-03,tceq_top,signoff,power,170.97,mW,TT,c; workload at 1110 ps
top-pr-12,tceq_sc,signoff,setup_slack,130.7,ps,SS,tceq_sc_g900 at 1110 ps; release 1.4's layout
top-pr-12,tceq_sc,signoff,hold_slack,4.3,ps,FF,tceq_sc_g900
top-pr-12,tceq_top,signoff,setup_slack,85.4,ps,SS,tceq_top_l256 at 1110 ps; rx_data[183]
top-pr-12,tceq_top,signoff,output_setup_slack,190.6,ps,SS,scan_out[32]
top-pr-12,tceq_top,signoff,hold_slack,5.5,ps,FF,tceq_top_l256
top-pr-12,tceq_top,signoff,power,170.97,mW,TT,workload at 1110 ps
top-pr-12,tceq_top,signoff,energy_pj_per_bit,3.3888,pJ/bit,TT,goal at most 3.4435
top-pr-12,tceq_top,signoff,die_area,67957,um2,,goal at most 68500
top-pr-12,tceq_top,signoff,ir_drop_vdd,0.919,%,TT,share 1.2
top-pr-12,tceq_top,signoff,ir_drop_vss,0.872,%,TT,share 1.2
top-pr-12,tceq_top,signoff,store_power,4.45,mW,TT,eight slices with macro_mw
top-pr-12,tceq_top,flat_timing,setup_slack,77.2,ps,SS,clk_dsp; rx_data[183]
top-pr-12,tceq_top,flat_timing,setup_slack_r2r,124.0,ps,SS,clk_dsp
top-pr-12,tceq_top,flat_timing,hold_slack,3.1,ps,FF,clk_dsp
top-pr-12,tceq_top,clock_report,skew_sram_pin,89.5,ps,SS,derated; clk_dsp to clk_half
top-pr-12,tceq_top,final,hold_buffers,1132,count,,final DEF
top-pr-12,tceq_top,area_report,utilization_own_final,55.5,%,,plan 52
top-pr-12,both,area_report,chip_instances,215822,count,,237000 planned
top-pr-12,both,make_signoff,duration,29.4,min,,fresh clone at 6ae0c67
ci-05,-,make_ci,duration,697,s,,fresh clone at 6ae0c67; empty HOME
ci-05,-,make_ci,duration,804,s,,fresh clone at 9ed1d7d; empty HOME
g900-04,tceq_top,final,hold_buffers,1739,count,,final DEF; release 1.4 rebuilt at ed9674a: 1376
g900-04,tceq_top,hold_census,sram_inputs_buffers,212,count,,release 1.4: 56
top-pr-14,tceq_sc,signoff,setup_slack,130.7,ps,SS,tceq_sc_g900 at 1110 ps; release 1.4's layout
top-pr-14,tceq_sc,signoff,hold_slack,4.3,ps,FF,tceq_sc_g900
top-pr-14,tceq_top,signoff,setup_slack,106.4,ps,SS,tceq_top_g900 at 1110 ps; rx_data[182]
top-pr-14,tceq_top,signoff,output_setup_slack,206.0,ps,SS,scan_out[8]
top-pr-14,tceq_top,signoff,hold_slack,5.2,ps,FF,tceq_top_g900
top-pr-14,tceq_top,signoff,recovery_slack,236.8,ps,SS,dec_valid clear pins
top-pr-14,tceq_top,signoff,removal_slack,15.2,ps,FF,dec_valid clear pins
top-pr-14,tceq_top,signoff,power,170.17,mW,TT,workload at 1110 ps
top-pr-14,tceq_top,signoff,energy_pj_per_bit,3.3731,pJ/bit,TT,goal at most 3.4435
top-pr-14,tceq_top,signoff,die_area,64889,um2,,release 1.3's outline
top-pr-14,tceq_top,signoff,ir_drop_vdd,0.947,%,TT,share 1.2
top-pr-14,tceq_top,signoff,ir_drop_vss,0.960,%,TT,share 1.2
top-pr-14,tceq_top,flat_timing,setup_slack,81.0,ps,SS,clk_dsp; rx_data[182]
top-pr-14,tceq_top,flat_timing,setup_slack_r2r,123.9,ps,SS,clk_dsp
top-pr-14,tceq_top,flat_timing,hold_slack,5.0,ps,FF,clk_dsp
top-pr-14,tceq_top,clock_report,skew_worst,83.9,ps,SS,derated; clk_half to clk_half
top-pr-14,tceq_top,final,hold_buffers,1739,count,,final DEF
top-pr-14,tceq_top,area_report,utilization_own_final,55.8,%,,plan 52
top-pr-14,both,area_report,chip_instances,212614,count,,237000 planned
top-pr-14,both,make_signoff_release18,duration,38.5,min,,fresh clone at 933d9a7
ci-07,-,make_ci,duration,852,s,,fresh clone at ce9e653; empty HOME
ci-08,-,make_ci,duration,1017,s,,fresh clone at dd7dda1; empty HOME
