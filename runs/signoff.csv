name,figure,value
mtd_top,bench_decided_bits_per_cycle,4
mtd_top,bench_skew_bits_per_cycle,3.59
mtd_top,bench_skew_bound_bits_per_cycle,3.61
mtd_top,cell_area_um2,1.21625e+06
mtd_top,core_area_um2,4.66724e+06
mtd_top,die_area_um2,4.7641e+06
mtd_top,excepted_endpoints,23918
mtd_top,exceptions,17
mtd_top,hold_slack_ns,0.033216
mtd_top,max_delays_ns,61
mtd_top,period_ns,6.944
mtd_top,power_mw,145.054
mtd_top,setup_slack_ns,0.067318
mtd_top,synth_cells,116935
mtd_top,timed_endpoints,41862
mtd_top,wire_length_um,4.68285e+06
mtd_top-late,bench_decided_bits_per_cycle,4
mtd_top-late,bench_skew_bits_per_cycle,3.59
mtd_top-late,bench_skew_bound_bits_per_cycle,3.61
mtd_top-late,cell_area_um2,1.21905e+06
mtd_top-late,changed_cells_pct,0.154936
mtd_top-late,core_area_um2,4.66724e+06
mtd_top-late,die_area_um2,4.7641e+06
mtd_top-late,excepted_endpoints,23918
mtd_top-late,exceptions,17
mtd_top-late,hold_slack_ns,0.033216
mtd_top-late,max_delays_ns,61
mtd_top-late,period_ns,6.944
mtd_top-late,power_mw,145.228
mtd_top-late,setup_slack_ns,0.067318
mtd_top-late,synth_cells,116935
mtd_top-late,timed_endpoints,41862
mtd_top-late,wire_length_um,4.74606e+06
