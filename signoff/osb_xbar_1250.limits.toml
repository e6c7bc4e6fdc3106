kind = "block"
kit = "asap7"
cells = 20600                      # twice the 10,300 cells planned from the first synthesis

# Speed grade 1,250 MHz: the same layout as the 1,125 MHz grade (osb_xbar.limits.toml), signed off at 800 ps.

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"            # the outline of the 1,125 MHz grade
max = 4848
