name,figure,value
tpmi,bench_group_cycles,215
tpmi,bench_idle_end_ns,22206
tpmi,bench_idle_start_ns,19206
tpmi,bench_load_end_ns,19158
tpmi,bench_load_start_ns,516
tpmi,bench_report_latency_cycles,3524
tpmi,bench_user_cycles,3280
tpmi,cell_area_um2,16511.3
tpmi,core_area_um2,40839.3
tpmi,die_area_um2,41769.5
tpmi,excepted_endpoints,0
tpmi,exceptions,2
tpmi,hold_slack_ns,0.000644
tpmi,period_ns,1
tpmi,power_mw,54.212
tpmi,setup_slack_ns,0.042689
tpmi,synth_cells,88669
tpmi,timed_endpoints,101464
tpmi,wire_length_um,576499
