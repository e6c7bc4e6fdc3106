include = "signoff/osb_slice.limits.toml"
design = "designs/osb_slice.json"

[files]
synth = "build/osb_slice/1_synth.v"
def = "build/osb_slice/6_final.def"
gds = "build/osb_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/osb_slice.func.sdc", "constraints/osb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osb_slice.shift.sdc", "constraints/osb_slice.sdc"]

# PORT BUDGETS (doc/budgets.rst)
[[timing.port]]
name = "rd_*"
input_ns = [0.015, 0.35]

[[timing.port]]
name = "fill_*"
input_ns = [0.015, 0.35]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.015, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
output_ns = [-0.03, 0.582]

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
