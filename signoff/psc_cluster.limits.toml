# Hyssop-PSC cluster top level (psc_cluster): limits from the specification
kind = "block"
kit = "asap7"
# planned size corrected at RTL freeze to the first synthesis of the frozen RTL (44,839 logic cells with the
# larger modules kept); eight parameter sets, two exponentials and the level sums hold most of it
cells = 46000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_ctl", "axil_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
against = "pin"

# throughput on the workload run
[[goal]]
figure = "bench_fine_steps_per_kcycle"
min = 2027

[[goal]]
figure = "bench_issue_interval"
min = 2
max = 3

[[goal]]
figure = "issue_efficiency"
value = "bench_fine_steps_per_kcycle * bench_issue_interval / 6400"
min = 0.95
