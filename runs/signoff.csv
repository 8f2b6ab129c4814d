name,figure,value
l1d,bench_load_to_use_cycles,6
l1d,bench_loads_per_cycle,3.264
l1d,cell_area_um2,5648.66
l1d,core_area_um2,68221.3
l1d,die_area_um2,68221.3
l1d,excepted_endpoints,746
l1d,exceptions,20
l1d,hold_slack_ns,0.008365
l1d,max_delays_ns,1.25
l1d,period_ns,1.25
l1d,power_mw,95.7149
l1d,setup_slack_ns,0.028604
l1d,synth_cells,36784
l1d,timed_endpoints,22744
l1d,wire_length_um,640048
l1d_bank,bench_load_to_use_cycles,6
l1d_bank,bench_loads_per_cycle,3.264
l1d_bank,cell_area_um2,2378.99
l1d_bank,core_area_um2,6205.25
l1d_bank,die_area_um2,6281.76
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.00575
l1d_bank,period_ns,1.25
l1d_bank,power_mw,10.504
l1d_bank,setup_slack_ns,0.048799
l1d_bank,synth_cells,12284
l1d_bank,timed_endpoints,11660
l1d_bank,wire_length_um,113531
l1d_bank_eco,bench_load_to_use_cycles,6
l1d_bank_eco,bench_loads_per_cycle,3.264
l1d_bank_eco,cell_area_um2,2383.86
l1d_bank_eco,core_area_um2,6205.25
l1d_bank_eco,die_area_um2,6281.76
l1d_bank_eco,excepted_endpoints,0
l1d_bank_eco,exceptions,2
l1d_bank_eco,hold_slack_ns,0.006055
l1d_bank_eco,period_ns,1.25
l1d_bank_eco,power_mw,10.5052
l1d_bank_eco,setup_slack_ns,0.050453
l1d_bank_eco,synth_cells,12165
l1d_bank_eco,timed_endpoints,11676
l1d_bank_eco,wire_length_um,113983
l1d_eco,bench_load_to_use_cycles,6
l1d_eco,bench_loads_per_cycle,3.264
l1d_eco,cell_area_um2,5648.66
l1d_eco,core_area_um2,68221.3
l1d_eco,die_area_um2,68221.3
l1d_eco,excepted_endpoints,746
l1d_eco,exceptions,20
l1d_eco,hold_slack_ns,0.008365
l1d_eco,max_delays_ns,1.25
l1d_eco,period_ns,1.25
l1d_eco,power_mw,95.7251
l1d_eco,setup_slack_ns,0.028604
l1d_eco,synth_cells,36784
l1d_eco,timed_endpoints,22808
l1d_eco,wire_length_um,640048
