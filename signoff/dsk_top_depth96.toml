# the window edges and the chip-time wrap at DELAY_DEPTH 96, for the sign-off runs of dsk_top
[[extra_bench]]
top = "dsk_tb"
files = ["model/dsk_model_pkg.sv", "tb/dsk_tb_pkg.sv", "tb/dsk_tb_ring.sv", "tb/dsk_tb_core.sv", "tb/dsk_tb.sv"]
plusargs = ["+test=delay_line", "+test=wrap"]
defines = ["DSK_DELAY_DEPTH=96"]
