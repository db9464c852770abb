name,figure,value
esch_part,bench_completion_rate_pct,100
esch_part,bench_cycles,212588
esch_part,bench_grant_rate_pct,100
esch_part,bench_virus_end_ns,199532
esch_part,bench_virus_start_ns,198282
esch_part,cell_area_um2,4836.64
esch_part,core_area_um2,9034.1
esch_part,die_area_um2,9458.21
esch_part,excepted_endpoints,534
esch_part,exceptions,5
esch_part,hold_slack_ns,0.014207
esch_part,multicycles,3
esch_part,period_ns,1.25
esch_part,power_mw,25.7901
esch_part,setup_slack_ns,0.019415
esch_part,synth_cells,36313
esch_part,timed_endpoints,15429
esch_part,wire_length_um,270811
esch_top,bench_completion_rate_pct,100
esch_top,bench_cycles,212588
esch_top,bench_grant_rate_pct,100
esch_top,bench_virus_end_ns,199532
esch_top,bench_virus_start_ns,198282
esch_top,cell_area_um2,3090.25
esch_top,core_area_um2,63641.4
esch_top,die_area_um2,64187.5
esch_top,excepted_endpoints,2400
esch_top,exceptions,15
esch_top,hold_slack_ns,0.005705
esch_top,max_delays_ns,17.25
esch_top,multicycles,7
esch_top,period_ns,1.25
esch_top,power_mw,160.545
esch_top,setup_slack_ns,0.029863
esch_top,synth_cells,14652
esch_top,timed_endpoints,17090
esch_top,wire_length_um,374465
