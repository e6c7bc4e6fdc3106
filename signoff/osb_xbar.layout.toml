# The layout and views that both speed grades sign off
[files]
synth = "build/osb_xbar/1_synth.v"
def = "build/osb_xbar/6_final.def"
gds = "build/osb_xbar/6_final.gds"

# The testbench around the crossbar holds the slices and their SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
