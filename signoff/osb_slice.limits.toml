kind = "block"
kit = "asap7"
cells = 10100                      # twice the 5,013 cells planned from the first synthesis at REUSE_DEPTH 6

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5     # every SRAM taken as active, on top of its Liberty clock power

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
figure = "die_area_um2"            # outline frozen with the RTL: 52% starting utilization beside four SRAMs
max = 8632
