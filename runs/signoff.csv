name,figure,value
taipan_tex,bench_cycles,28356
taipan_tex,bench_fill_samples_per_kcycle,962
taipan_tex,bench_hit_latency_cycles,21
taipan_tex,bench_hit_samples_per_kcycle,1000
taipan_tex,bench_steady_end_ns,17656
taipan_tex,bench_steady_start_ns,13794
taipan_tex,cell_area_um2,10326.1
taipan_tex,core_area_um2,58944.1
taipan_tex,die_area_um2,60025
taipan_tex,excepted_endpoints,0
taipan_tex,exceptions,2
taipan_tex,hold_slack_ns,0.001259
taipan_tex,period_ns,0.943
taipan_tex,power_mw,94.7099
taipan_tex,setup_slack_ns,0.004541
taipan_tex,synth_cells,63469
taipan_tex,timed_endpoints,45604
taipan_tex,wire_length_um,474392
taipan_tex-b0,bench_cycles,28356
taipan_tex-b0,bench_fill_samples_per_kcycle,962
taipan_tex-b0,bench_hit_latency_cycles,21
taipan_tex-b0,bench_hit_samples_per_kcycle,1000
taipan_tex-b0,bench_steady_end_ns,17656
taipan_tex-b0,bench_steady_start_ns,13794
taipan_tex-b0,cell_area_um2,10375.8
taipan_tex-b0,core_area_um2,58944.1
taipan_tex-b0,die_area_um2,60025
taipan_tex-b0,excepted_endpoints,0
taipan_tex-b0,exceptions,2
taipan_tex-b0,hold_slack_ns,0.002297
taipan_tex-b0,period_ns,0.943
taipan_tex-b0,power_mw,94.7294
taipan_tex-b0,setup_slack_ns,0.007754
taipan_tex-b0,synth_cells,63469
taipan_tex-b0,timed_endpoints,45604
taipan_tex-b0,wire_length_um,474850
taipan_tex_1200,bench_cycles,28334
taipan_tex_1200,bench_fill_samples_per_kcycle,962
taipan_tex_1200,bench_hit_latency_cycles,20
taipan_tex_1200,bench_hit_samples_per_kcycle,1000
taipan_tex_1200,bench_steady_end_ns,15576
taipan_tex_1200,bench_steady_start_ns,12164
taipan_tex_1200,cell_area_um2,10274.8
taipan_tex_1200,core_area_um2,58944.1
taipan_tex_1200,die_area_um2,60025
taipan_tex_1200,excepted_endpoints,0
taipan_tex_1200,exceptions,2
taipan_tex_1200,hold_slack_ns,0.002784
taipan_tex_1200,period_ns,0.833
taipan_tex_1200,power_mw,112.045
taipan_tex_1200,setup_slack_ns,0.005514
taipan_tex_1200,synth_cells,63469
taipan_tex_1200,timed_endpoints,46238
taipan_tex_1200,wire_length_um,497767
