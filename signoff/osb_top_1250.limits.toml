kind = "block"
kit = "asap7"
cells = 9100                       # twice the 4,523 cells planned for the top's own logic from the first synthesis

# Speed grade 1,250 MHz: the same layout as the 1,125 MHz grade (osb_top.limits.toml), signed off at 800 ps.
# The array, the L2 and the issue logic run on the same faster clock, so each core-clock port budget keeps its
# share of the period (355, 445 and 400 ps of 889), rounded up. The fabric clock and scan shift are unchanged.

[limits]
ir_drop_pct = 2.0                  # 2% of the 3% per rail; each partition takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "arr_*"
modes = ["func"]
output_ns = [0.0, 0.320]           # 355 ps of 889
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.401]            # 445 ps of 889
output_ns = [0.0, 0.401]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.360]            # 400 ps of 889
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.750]            # of the fabric period, unchanged
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_feed_pct"          # beats with a valid operand pair in the steady window of the workload
min = 100

[[goal]]
figure = "bench_read_latency"      # cycles from a read issue to the operand at the array port
max = 10

[[goal]]
figure = "die_area_um2"            # the outline of the 1,125 MHz grade
max = 66088
