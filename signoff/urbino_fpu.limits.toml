kind = "block"
kit = "asap7"
cells = 100000                      # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # M8 and M9 carry the core's power

[power]
macro_mw.fakeregfile_64x64 = 1.5    # estimate for each register-file macro

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# WEST EDGE
[[timing.port]]
name = "issue_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.610]             # from the data cache

# EAST EDGE
[[timing.port]]
name = "complete_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "residue_*"
modes = ["func"]
output_ns = [0.0, 0.610]            # to the distant recovery unit

# SCAN
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# EVERY PORT
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# BENCH FIGURES
[[goal]]
figure = "bench_ops_per_cycle"      # sustained workload, no stall
min = 1.0

[[goal]]
figure = "bench_fma_latency"        # issue to result at the east port, cycles
max = 8

[[goal]]
figure = "bench_divsqrt_latency"    # binary64, no result-bus contention, cycles
max = 36

[[goal]]
figure = "bench_residue_report_delay"   # result to residue error, cycles
max = 3

# FROZEN OUTLINE
[[goal]]
figure = "die_area_um2"             # 188.622 x 125.748 um, 1.5 : 1, inside the area frozen with the RTL
max = 23718.9

# ERROR INJECTION ON THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_injections_missed"  # injected results not reported with their tag within the bound
max = 0

[[goal]]
figure = "bench_injection_points_missed"   # correction points never injected and reported
max = 0

[[goal]]
figure = "bench_uninjected_errors"  # residue errors reported for results with no injection
max = 0
