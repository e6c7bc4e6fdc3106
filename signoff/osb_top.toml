include = ["signoff/osb_top.limits.toml", "signoff/osb_top.layout.toml"]
design = "designs/osb_top.json"

# SPEED GRADE 1,125 MHZ
# Period and port budgets in ps, read by the constraints. The functional budgets are the
# specification's. Shift mode keeps the 1,125 MHz budgets at both grades, and scan ports take 300 ps
# of the shift clock (doc/budgets.rst).
[[mode]]
name = "func"
sdc = ["constraints/osb_top.func.sdc", "constraints/osb_top.sdc"]
vars = { CORE_PERIOD = "889", ARRAY_OUTPUT_MAX = "355", FILL_INPUT_MAX = "445", FILL_OUTPUT_MAX = "445", COMMAND_INPUT_MAX = "400", COMMAND_OUTPUT_MAX = "400" }

[[mode]]
name = "shift"
sdc = ["constraints/osb_top.shift.sdc", "constraints/osb_top.sdc"]
vars = { CORE_PERIOD = "889", ARRAY_OUTPUT_MAX = "355", FILL_INPUT_MAX = "445", FILL_OUTPUT_MAX = "445", COMMAND_INPUT_MAX = "400", COMMAND_OUTPUT_MAX = "400" }

# PARTITIONS
# Each partition's power at the top is that of its own sign-off run at the same grade.
[[macro]]
name = "osb_slice"
lef = "build/osb_slice/osb_slice.lef"
gds = "build/osb_slice/6_final.gds"
lib = { slow = "build/osb_slice/osb_slice_SS.lib", typical = "build/osb_slice/osb_slice_TT.lib", fast = "build/osb_slice/osb_slice_FF.lib" }
report = "build/signoff/osb_slice/report.json"

[[macro]]
name = "osb_xbar"
lef = "build/osb_xbar/osb_xbar.lef"
gds = "build/osb_xbar/6_final.gds"
lib = { slow = "build/osb_xbar/osb_xbar_SS.lib", typical = "build/osb_xbar/osb_xbar_TT.lib", fast = "build/osb_xbar/osb_xbar_FF.lib" }
report = "build/signoff/osb_xbar/report.json"

# PORT BUDGETS IN SHIFT
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "arr_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
