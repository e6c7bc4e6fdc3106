include = ["signoff/osb_xbar_1250.limits.toml", "signoff/osb_xbar.layout.toml"]
design = "designs/osb_xbar_1250.json"

# SPEED GRADE 1,250 MHZ
# Period and port budgets in ps, read by the constraints (doc/budgets.rst)
[[mode]]
name = "func"
sdc = ["constraints/osb_xbar.func.sdc", "constraints/osb_xbar.sdc"]
vars = { CORE_PERIOD = "800", SLICE_INPUT_MAX = "391", BEAT_INPUT_MAX = "261", ARRAY_OUTPUT_MAX = "351", RESET_INPUT_MAX = "461", SCAN_INPUT_MAX = "461", SCAN_OUTPUT_MAX = "461" }

[[mode]]
name = "shift"
sdc = ["constraints/osb_xbar.shift.sdc", "constraints/osb_xbar.sdc"]
vars = { CORE_PERIOD = "800", SLICE_INPUT_MAX = "391", BEAT_INPUT_MAX = "261", ARRAY_OUTPUT_MAX = "351", RESET_INPUT_MAX = "461", SCAN_INPUT_MAX = "461", SCAN_OUTPUT_MAX = "461" }

# PORT BUDGETS
[[timing.port]]
name = "slice*"
input_ns = [0.02, 0.391]

[[timing.port]]
name = "in_*"
input_ns = [0.02, 0.261]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.02, 0.461]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.461]

[[timing.port]]
name = "arr_*"
output_ns = [-0.015, 0.351]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.03, 0.461]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
