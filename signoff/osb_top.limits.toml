kind = "block"
kit = "asap7"
cells = 9100                       # twice the 4,523 cells planned for the top's own logic from the first synthesis

[limits]
ir_drop_pct = 2.0                  # 2% of the 3% per rail; each partition takes 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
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
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.750]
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
figure = "die_area_um2"            # outline frozen with the RTL: partitions, 12 um channels, about 3:2
max = 66088
