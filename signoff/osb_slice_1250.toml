include = ["signoff/osb_slice_1250.limits.toml", "signoff/osb_slice.layout.toml"]
design = "designs/osb_slice_1250.json"

# SPEED GRADE 1,250 MHZ
# Period and port budgets in ps, read by the constraints (doc/budgets.rst)
[[mode]]
name = "func"
sdc = ["constraints/osb_slice.func.sdc", "constraints/osb_slice.sdc"]
vars = { CORE_PERIOD = "800", READ_INPUT_MAX = "261", FILL_INPUT_MAX = "261", READ_OUTPUT_MAX = "493", RESET_INPUT_MAX = "461", SCAN_INPUT_MAX = "461", SCAN_OUTPUT_MAX = "461" }

[[mode]]
name = "shift"
sdc = ["constraints/osb_slice.shift.sdc", "constraints/osb_slice.sdc"]
vars = { CORE_PERIOD = "800", READ_INPUT_MAX = "261", FILL_INPUT_MAX = "261", READ_OUTPUT_MAX = "493", RESET_INPUT_MAX = "461", SCAN_INPUT_MAX = "461", SCAN_OUTPUT_MAX = "461" }

# PORT BUDGETS
[[timing.port]]
name = "rd_*"
input_ns = [0.02, 0.261]

[[timing.port]]
name = "fill_*"
input_ns = [0.02, 0.261]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.02, 0.461]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.461]

[[timing.port]]
name = "out_*"
output_ns = [-0.025, 0.493]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.03, 0.461]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
