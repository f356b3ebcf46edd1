name,figure,value
lwaftr_bank,bench_ds_lookups_per_kcycle,968.73
lwaftr_bank,bench_model_add_cycles_max,23510
lwaftr_bank,bench_model_add_moves_max,3
lwaftr_bank,bench_model_load_factor_pct,100
lwaftr_bank,bench_table_ops_per_kcycle,31.27
lwaftr_bank,bench_us_lookups_per_kcycle,976.92
lwaftr_bank,cell_area_um2,2144.83
lwaftr_bank,core_area_um2,23917.5
lwaftr_bank,die_area_um2,23990.9
lwaftr_bank,excepted_endpoints,0
lwaftr_bank,exceptions,2
lwaftr_bank,hold_slack_ns,0.010918
lwaftr_bank,outline_aspect,1.29968
lwaftr_bank,period_ns,1
lwaftr_bank,power_mw,69.3607
lwaftr_bank,setup_slack_ns,0.00803
lwaftr_bank,synth_cells,10124
lwaftr_bank,timed_endpoints,11686
lwaftr_bank,wire_length_um,200148
lwaftr_top,bench_ds_lookups_per_kcycle,968.73
lwaftr_top,bench_model_add_cycles_max,23510
lwaftr_top,bench_model_add_moves_max,3
lwaftr_top,bench_model_load_factor_pct,100
lwaftr_top,bench_table_ops_per_kcycle,31.27
lwaftr_top,bench_us_lookups_per_kcycle,976.92
lwaftr_top,cell_area_um2,6225.34
lwaftr_top,core_area_um2,132074
lwaftr_top,die_area_um2,132467
lwaftr_top,excepted_endpoints,0
lwaftr_top,exceptions,2
lwaftr_top,hold_slack_ns,-0.013849
lwaftr_top,lookup_slot_cost,1000
lwaftr_top,outline_aspect,1
lwaftr_top,period_ns,1
lwaftr_top,power_mw,318.589
lwaftr_top,setup_slack_ns,0.00511
lwaftr_top,synth_cells,26661
lwaftr_top,timed_endpoints,33614
lwaftr_top,wire_length_um,693062
