name,figure,value
urbino_fpu,bench_divsqrt_latency,34
urbino_fpu,bench_fma_latency,8
urbino_fpu,bench_injection_points_missed,0
urbino_fpu,bench_injections_missed,0
urbino_fpu,bench_ops_per_cycle,1
urbino_fpu,bench_residue_report_delay,2
urbino_fpu,bench_uninjected_errors,0
urbino_fpu,cell_area_um2,9943.31
urbino_fpu,core_area_um2,22641.5
urbino_fpu,die_area_um2,23718.8
urbino_fpu,excepted_endpoints,0
urbino_fpu,exceptions,1
urbino_fpu,hold_slack_ns,0.007464
urbino_fpu,period_ns,1.111
urbino_fpu,power_mw,63.6267
urbino_fpu,setup_slack_ns,0.00518
urbino_fpu,synth_cells,84211
urbino_fpu,timed_endpoints,28010
urbino_fpu,wire_length_um,494049
