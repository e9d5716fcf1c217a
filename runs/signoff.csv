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
tpmi_dense,bench_group_cycles,215
tpmi_dense,bench_idle_end_ns,22206
tpmi_dense,bench_idle_start_ns,19206
tpmi_dense,bench_load_end_ns,19158
tpmi_dense,bench_load_start_ns,516
tpmi_dense,bench_report_latency_cycles,3524
tpmi_dense,bench_user_cycles,3280
tpmi_dense,cell_area_um2,16487.8
tpmi_dense,core_area_um2,33851.8
tpmi_dense,die_area_um2,34699.4
tpmi_dense,excepted_endpoints,0
tpmi_dense,exceptions,2
tpmi_dense,hold_slack_ns,0.001104
tpmi_dense,period_ns,1
tpmi_dense,power_mw,53.9399
tpmi_dense,setup_slack_ns,0.034794
tpmi_dense,synth_cells,88919
tpmi_dense,timed_endpoints,101776
tpmi_dense,wire_length_um,543382
tpmi_fast,bench_group_cycles,215
tpmi_fast,bench_idle_end_ns,18520
tpmi_fast,bench_idle_start_ns,16018
tpmi_fast,bench_load_end_ns,15978
tpmi_fast,bench_load_start_ns,430
tpmi_fast,bench_report_latency_cycles,3524
tpmi_fast,bench_user_cycles,3280
tpmi_fast,cell_area_um2,16599.4
tpmi_fast,core_area_um2,33851.8
tpmi_fast,die_area_um2,34699.4
tpmi_fast,excepted_endpoints,0
tpmi_fast,exceptions,2
tpmi_fast,hold_slack_ns,0.00103
tpmi_fast,period_ns,0.8333
tpmi_fast,power_mw,61.7036
tpmi_fast,setup_slack_ns,0.026937
tpmi_fast,synth_cells,89913
tpmi_fast,timed_endpoints,101696
tpmi_fast,wire_length_um,541451
tpmi_max_rank,bench_group_cycles,215
tpmi_max_rank,bench_idle_end_ns,22206
tpmi_max_rank,bench_idle_start_ns,19206
tpmi_max_rank,bench_load_end_ns,19158
tpmi_max_rank,bench_load_start_ns,516
tpmi_max_rank,bench_report_latency_cycles,3524
tpmi_max_rank,bench_user_cycles,3280
tpmi_max_rank,cell_area_um2,16704.1
tpmi_max_rank,core_area_um2,40839.3
tpmi_max_rank,die_area_um2,41769.5
tpmi_max_rank,excepted_endpoints,0
tpmi_max_rank,exceptions,2
tpmi_max_rank,hold_slack_ns,0.000799
tpmi_max_rank,period_ns,1
tpmi_max_rank,power_mw,54.1988
tpmi_max_rank,setup_slack_ns,0.037962
tpmi_max_rank,synth_cells,88919
tpmi_max_rank,timed_endpoints,101752
tpmi_max_rank,wire_length_um,590269
tpmi_single_layer,bench_group_cycles,215
tpmi_single_layer,bench_idle_end_ns,18520
tpmi_single_layer,bench_idle_start_ns,16018
tpmi_single_layer,bench_load_end_ns,15978
tpmi_single_layer,bench_load_start_ns,430
tpmi_single_layer,bench_report_latency_cycles,3524
tpmi_single_layer,bench_user_cycles,3280
tpmi_single_layer,cell_area_um2,16833.4
tpmi_single_layer,core_area_um2,33851.8
tpmi_single_layer,die_area_um2,34699.4
tpmi_single_layer,excepted_endpoints,0
tpmi_single_layer,exceptions,2
tpmi_single_layer,hold_slack_ns,0.001117
tpmi_single_layer,period_ns,0.8333
tpmi_single_layer,power_mw,62.1018
tpmi_single_layer,setup_slack_ns,0.017947
tpmi_single_layer,synth_cells,90492
tpmi_single_layer,timed_endpoints,101946
tpmi_single_layer,wire_length_um,559865
tpmi_spare,bench_group_cycles,215
tpmi_spare,bench_idle_end_ns,18520
tpmi_spare,bench_idle_start_ns,16018
tpmi_spare,bench_load_end_ns,15978
tpmi_spare,bench_load_start_ns,430
tpmi_spare,bench_report_latency_cycles,3524
tpmi_spare,bench_user_cycles,3280
tpmi_spare,cell_area_um2,16833.4
tpmi_spare,core_area_um2,33851.8
tpmi_spare,die_area_um2,34699.4
tpmi_spare,excepted_endpoints,0
tpmi_spare,exceptions,2
tpmi_spare,hold_slack_ns,0.001117
tpmi_spare,period_ns,0.8333
tpmi_spare,power_mw,62.1015
tpmi_spare,setup_slack_ns,0.017947
tpmi_spare,synth_cells,89913
tpmi_spare,timed_endpoints,101944
tpmi_spare,wire_length_um,559590
