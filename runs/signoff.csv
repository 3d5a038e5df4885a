name,figure,value
mcw_part,bench_cycles,32004
mcw_part,bench_descriptor_rate_pct,100
mcw_part,bench_virus_end_ns,19363
mcw_part,bench_virus_start_ns,17477
mcw_part,bench_watermark_latency_cycles,6
mcw_part,bench_write_rate_pct,100
mcw_part,cell_area_um2,3215.02
mcw_part,core_area_um2,18862.9
mcw_part,die_area_um2,19473.5
mcw_part,excepted_endpoints,0
mcw_part,exceptions,3
mcw_part,hold_slack_ns,0.01
mcw_part,period_ns,0.943
mcw_part,power_mw,22.2001
mcw_part,setup_slack_ns,0.014437
mcw_part,synth_cells,20509
mcw_part,timed_endpoints,19913
mcw_part,wire_length_um,144358
mcw_part_ir_eco,bench_cycles,32004
mcw_part_ir_eco,bench_descriptor_rate_pct,100
mcw_part_ir_eco,bench_virus_end_ns,19363
mcw_part_ir_eco,bench_virus_start_ns,17477
mcw_part_ir_eco,bench_watermark_latency_cycles,6
mcw_part_ir_eco,bench_write_rate_pct,100
mcw_part_ir_eco,cell_area_um2,3215.02
mcw_part_ir_eco,core_area_um2,18862.9
mcw_part_ir_eco,die_area_um2,19473.5
mcw_part_ir_eco,excepted_endpoints,0
mcw_part_ir_eco,exceptions,3
mcw_part_ir_eco,hold_slack_ns,0.009973
mcw_part_ir_eco,period_ns,0.943
mcw_part_ir_eco,power_mw,22.2003
mcw_part_ir_eco,setup_slack_ns,0.014589
mcw_part_ir_eco,synth_cells,20509
mcw_part_ir_eco,timed_endpoints,19913
mcw_part_ir_eco,wire_length_um,144356
mcw_top,bench_cycles,32004
mcw_top,bench_descriptor_rate_pct,100
mcw_top,bench_k6_write_rate_pct,100
mcw_top,bench_random_port_descriptor_rate_pct,87.53
mcw_top,bench_virus_end_ns,19363
mcw_top,bench_virus_start_ns,17477
mcw_top,bench_watermark_latency_cycles,6
mcw_top,bench_write_rate_pct,100
mcw_top,cell_area_um2,6641.82
mcw_top,core_area_um2,216053
mcw_top,die_area_um2,218283
mcw_top,excepted_endpoints,418
mcw_top,exceptions,24
mcw_top,hold_slack_ns,-0.139523
mcw_top,max_delays_ns,8.943
mcw_top,period_ns,0.943
mcw_top,power_mw,199.564
mcw_top,setup_slack_ns,-0.349416
mcw_top,synth_cells,27497
mcw_top,timed_endpoints,24016
mcw_top,wire_length_um,1.59596e+06
