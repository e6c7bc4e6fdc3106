include = "signoff/osb_xbar.limits.toml"
design = "designs/osb_xbar.json"

[files]
synth = "build/osb_xbar/1_synth.v"
def = "build/osb_xbar/6_final.def"
gds = "build/osb_xbar/6_final.gds"

# The testbench around the crossbar holds the slices and their SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/osb_xbar.func.sdc", "constraints/osb_xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osb_xbar.shift.sdc", "constraints/osb_xbar.sdc"]

# PORT BUDGETS (doc/budgets.rst)
[[timing.port]]
name = "slice*"
input_ns = [0.015, 0.48]

[[timing.port]]
name = "in_*"
input_ns = [0.015, 0.35]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.015, 0.55]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
