kind = "block"
kit = "asap7"
cells = 10100                      # twice the 5,013 cells planned from the first synthesis at REUSE_DEPTH 6

# Speed grade 1,250 MHz: the same layout as the 1,125 MHz grade (osb_slice.limits.toml), signed off at 800 ps.

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.78    # the 2.5 mW of an active SRAM at 1,125 MHz, scaled to 1,250 MHz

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
max = 8632
