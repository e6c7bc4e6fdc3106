include = ["signoff/osb_slice.limits.toml", "signoff/osb_slice.layout.toml"]
design = "designs/osb_slice.json"

# SPEED GRADE 1,125 MHZ
# Period and port budgets in ps, read by the constraints (doc/budgets.rst)
[[mode]]
name = "func"
sdc = ["constraints/osb_slice.func.sdc", "constraints/osb_slice.sdc"]
vars = { CORE_PERIOD = "889", READ_INPUT_MAX = "350", FILL_INPUT_MAX = "350", READ_OUTPUT_MAX = "582", RESET_INPUT_MAX = "550", SCAN_INPUT_MAX = "550", SCAN_OUTPUT_MAX = "550" }

[[mode]]
name = "shift"
sdc = ["constraints/osb_slice.shift.sdc", "constraints/osb_slice.sdc"]
vars = { CORE_PERIOD = "889", READ_INPUT_MAX = "350", FILL_INPUT_MAX = "350", READ_OUTPUT_MAX = "582", RESET_INPUT_MAX = "550", SCAN_INPUT_MAX = "550", SCAN_OUTPUT_MAX = "550" }

# PORT BUDGETS
[[timing.port]]
name = "rd_*"
input_ns = [0.02, 0.35]

[[timing.port]]
name = "fill_*"
input_ns = [0.02, 0.35]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.02, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
output_ns = [-0.025, 0.582]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.03, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
