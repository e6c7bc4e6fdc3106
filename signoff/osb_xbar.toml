include = ["signoff/osb_xbar.limits.toml", "signoff/osb_xbar.layout.toml"]
design = "designs/osb_xbar.json"

# SPEED GRADE 1,125 MHZ
# Period and port budgets in ps, read by the constraints (doc/budgets.rst)
[[mode]]
name = "func"
sdc = ["constraints/osb_xbar.func.sdc", "constraints/osb_xbar.sdc"]
vars = { CORE_PERIOD = "889", SLICE_INPUT_MAX = "480", BEAT_INPUT_MAX = "350", ARRAY_OUTPUT_MAX = "440", RESET_INPUT_MAX = "550", SCAN_INPUT_MAX = "550", SCAN_OUTPUT_MAX = "550" }

[[mode]]
name = "shift"
sdc = ["constraints/osb_xbar.shift.sdc", "constraints/osb_xbar.sdc"]
vars = { CORE_PERIOD = "889", SLICE_INPUT_MAX = "480", BEAT_INPUT_MAX = "350", ARRAY_OUTPUT_MAX = "440", RESET_INPUT_MAX = "550", SCAN_INPUT_MAX = "550", SCAN_OUTPUT_MAX = "550" }

# PORT BUDGETS
[[timing.port]]
name = "slice*"
input_ns = [0.02, 0.48]

[[timing.port]]
name = "in_*"
input_ns = [0.02, 0.35]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.02, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "arr_*"
output_ns = [-0.015, 0.44]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.03, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
