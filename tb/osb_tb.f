rtl/osb_pkg.sv
rtl/osb_clkgate.sv
rtl/osb_cmd.sv
rtl/osb_counter.sv
rtl/osb_fill.sv
rtl/osb_link_check.sv
rtl/osb_regs.sv
rtl/osb_rst_sync.sv
rtl/osb_seq.sv
rtl/osb_slice.sv
rtl/osb_slice_fill.sv
rtl/osb_slice_reuse.sv
rtl/osb_sram.sv
rtl/osb_swap.sv
rtl/osb_sync.sv
rtl/osb_top.sv
rtl/osb_xbar.sv
models/fakeram_256x128.v
tb/cells/ICGx1_ASAP7_75t_R.v
tb/osb_ref_pkg.sv
tb/osb_tb.sv
tb/osb_checks.sv
