name,figure,value
tania_xeq,bench_idle_end_ns,2855
tania_xeq,bench_idle_start_ns,128
tania_xeq,bench_partial_end_ns,7570
tania_xeq,bench_partial_start_ns,127
tania_xeq,bench_wells_per_kcycle,957
tania_xeq,cell_area_um2,8581.53
tania_xeq,core_area_um2,29773.3
tania_xeq,die_area_um2,31627.2
tania_xeq,excepted_endpoints,0
tania_xeq,exceptions,2
tania_xeq,hold_slack_ns,0.007881
tania_xeq,period_ns,0.909
tania_xeq,power_mw,79.8681
tania_xeq,setup_slack_ns,0.037313
tania_xeq,synth_cells,45300
tania_xeq,timed_endpoints,51376
tania_xeq,wire_length_um,375229
tania_xeq_1250mhz,bench_idle_end_ns,2855
tania_xeq_1250mhz,bench_idle_start_ns,128
tania_xeq_1250mhz,bench_partial_end_ns,7570
tania_xeq_1250mhz,bench_partial_start_ns,127
tania_xeq_1250mhz,bench_wells_per_kcycle,957
tania_xeq_1250mhz,cell_area_um2,8837.9
tania_xeq_1250mhz,core_area_um2,29773.3
tania_xeq_1250mhz,die_area_um2,31627.2
tania_xeq_1250mhz,excepted_endpoints,0
tania_xeq_1250mhz,exceptions,2
tania_xeq_1250mhz,hold_slack_ns,0.006665
tania_xeq_1250mhz,period_ns,0.8
tania_xeq_1250mhz,power_mw,75.1058
tania_xeq_1250mhz,setup_slack_ns,0.01672
tania_xeq_1250mhz,synth_cells,46962
tania_xeq_1250mhz,timed_endpoints,51392
tania_xeq_1250mhz,wire_length_um,382642
tania_xeq_1250mhz_limit_flags,bench_idle_end_ns,2855
tania_xeq_1250mhz_limit_flags,bench_idle_start_ns,128
tania_xeq_1250mhz_limit_flags,bench_partial_end_ns,7570
tania_xeq_1250mhz_limit_flags,bench_partial_start_ns,127
tania_xeq_1250mhz_limit_flags,bench_wells_per_kcycle,957
tania_xeq_1250mhz_limit_flags,cell_area_um2,8902.52
tania_xeq_1250mhz_limit_flags,core_area_um2,29773.3
tania_xeq_1250mhz_limit_flags,die_area_um2,31627.2
tania_xeq_1250mhz_limit_flags,excepted_endpoints,0
tania_xeq_1250mhz_limit_flags,exceptions,2
tania_xeq_1250mhz_limit_flags,hold_slack_ns,0.008279
tania_xeq_1250mhz_limit_flags,period_ns,0.8
tania_xeq_1250mhz_limit_flags,power_mw,70.1854
tania_xeq_1250mhz_limit_flags,setup_slack_ns,0.003669
tania_xeq_1250mhz_limit_flags,synth_cells,53844
tania_xeq_1250mhz_limit_flags,timed_endpoints,51432
tania_xeq_1250mhz_limit_flags,wire_length_um,400740
tania_xeq_1250mhz_low_power,bench_idle_end_ns,2855
tania_xeq_1250mhz_low_power,bench_idle_start_ns,128
tania_xeq_1250mhz_low_power,bench_partial_end_ns,7570
tania_xeq_1250mhz_low_power,bench_partial_start_ns,127
tania_xeq_1250mhz_low_power,bench_wells_per_kcycle,957
tania_xeq_1250mhz_low_power,cell_area_um2,8902.52
tania_xeq_1250mhz_low_power,core_area_um2,29773.3
tania_xeq_1250mhz_low_power,die_area_um2,31627.2
tania_xeq_1250mhz_low_power,excepted_endpoints,0
tania_xeq_1250mhz_low_power,exceptions,2
tania_xeq_1250mhz_low_power,hold_slack_ns,0.008279
tania_xeq_1250mhz_low_power,period_ns,0.8
tania_xeq_1250mhz_low_power,power_mw,70.0602
tania_xeq_1250mhz_low_power,setup_slack_ns,0.019448
tania_xeq_1250mhz_low_power,stdcell_power_mw,33.4058
tania_xeq_1250mhz_low_power,synth_cells,47016
tania_xeq_1250mhz_low_power,timed_endpoints,51432
tania_xeq_1250mhz_low_power,wire_length_um,395754
tania_xeq_1250mhz_release_2_3,bench_idle_end_ns,2855
tania_xeq_1250mhz_release_2_3,bench_idle_start_ns,128
tania_xeq_1250mhz_release_2_3,bench_partial_end_ns,7570
tania_xeq_1250mhz_release_2_3,bench_partial_start_ns,127
tania_xeq_1250mhz_release_2_3,bench_wells_per_kcycle,957
tania_xeq_1250mhz_release_2_3,cell_area_um2,8888.17
tania_xeq_1250mhz_release_2_3,core_area_um2,29773.3
tania_xeq_1250mhz_release_2_3,die_area_um2,31627.2
tania_xeq_1250mhz_release_2_3,excepted_endpoints,0
tania_xeq_1250mhz_release_2_3,exceptions,2
tania_xeq_1250mhz_release_2_3,hold_slack_ns,0.00941
tania_xeq_1250mhz_release_2_3,period_ns,0.8
tania_xeq_1250mhz_release_2_3,power_mw,70.246
tania_xeq_1250mhz_release_2_3,setup_slack_ns,0.015832
tania_xeq_1250mhz_release_2_3,stdcell_power_mw,33.5833
tania_xeq_1250mhz_release_2_3,synth_cells,46614
tania_xeq_1250mhz_release_2_3,timed_endpoints,51432
tania_xeq_1250mhz_release_2_3,wire_length_um,400958
tania_xeq_reset_hold,bench_idle_end_ns,2855
tania_xeq_reset_hold,bench_idle_start_ns,128
tania_xeq_reset_hold,bench_partial_end_ns,7570
tania_xeq_reset_hold,bench_partial_start_ns,127
tania_xeq_reset_hold,bench_wells_per_kcycle,957
tania_xeq_reset_hold,cell_area_um2,8587.58
tania_xeq_reset_hold,core_area_um2,29773.3
tania_xeq_reset_hold,die_area_um2,31627.2
tania_xeq_reset_hold,excepted_endpoints,0
tania_xeq_reset_hold,exceptions,2
tania_xeq_reset_hold,hold_slack_ns,0.008123
tania_xeq_reset_hold,period_ns,0.909
tania_xeq_reset_hold,power_mw,64.2009
tania_xeq_reset_hold,setup_slack_ns,0.037311
tania_xeq_reset_hold,synth_cells,51292
tania_xeq_reset_hold,timed_endpoints,51392
tania_xeq_reset_hold,wire_length_um,375659
tania_xeq_sram_clock_gating,bench_idle_end_ns,2855
tania_xeq_sram_clock_gating,bench_idle_start_ns,128
tania_xeq_sram_clock_gating,bench_partial_end_ns,7570
tania_xeq_sram_clock_gating,bench_partial_start_ns,127
tania_xeq_sram_clock_gating,bench_wells_per_kcycle,957
tania_xeq_sram_clock_gating,cell_area_um2,8587.05
tania_xeq_sram_clock_gating,core_area_um2,29773.3
tania_xeq_sram_clock_gating,die_area_um2,31627.2
tania_xeq_sram_clock_gating,excepted_endpoints,0
tania_xeq_sram_clock_gating,exceptions,2
tania_xeq_sram_clock_gating,hold_slack_ns,0.008123
tania_xeq_sram_clock_gating,period_ns,0.909
tania_xeq_sram_clock_gating,power_mw,64.2007
tania_xeq_sram_clock_gating,setup_slack_ns,0.037313
tania_xeq_sram_clock_gating,synth_cells,45308
tania_xeq_sram_clock_gating,timed_endpoints,51392
tania_xeq_sram_clock_gating,wire_length_um,375569
