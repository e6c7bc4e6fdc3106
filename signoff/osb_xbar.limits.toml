kind = "block"
kit = "asap7"
cells = 20600                      # twice the 10,300 cells planned from the first synthesis

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"            # outline frozen with the RTL: 50% starting utilization
max = 4848
