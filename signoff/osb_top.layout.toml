# The layout and views that both speed grades sign off
[files]
synth = "build/osb_top/1_synth.v"
def = "build/osb_top/6_final.def"
gds = "build/osb_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave tells a transfer by HTRANS[1] alone (NONSEQ or SEQ against IDLE or BUSY), and the only writable register, CTRL, has three bits; the other write-data bits are reserved"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "each reset pin reaches only its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack_core", "u_regs.read_req", "u_regs.read_ack_core", "u_core_rst_sync.rst_n_out", "u_fab_rst_sync.rst_n_out"]
reason = "request and acknowledge of the two held-data handshakes, and each domain's reset into the other"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold", "u_regs.read_select", "u_regs.read_data_core"]
reason = "held data of the handshakes, sampled only while the synchronized request or acknowledge shows it stable"
