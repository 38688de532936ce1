include = ["signoff/dsk_top.limits.toml", "flow/dsk_top/bumps.toml"]
design = "designs/dsk_top.json"

[files]
synth = "build/dsk_top/synth/dsk_top.v"
def = "build/dsk_top/final/dsk_top.def"
gds = "build/dsk_top/final/dsk_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsk_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsk_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "dsk_slice"
lef = "build/dsk_slice/views/dsk_slice.lef"
gds = "build/dsk_slice/final/dsk_slice.gds"
lib = { slow = "build/dsk_slice/views/dsk_slice_slow.lib", fast = "build/dsk_slice/views/dsk_slice_fast.lib", typical = "build/dsk_slice/views/dsk_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight through in scan modes"

[[extra_bench]]
top = "dsk_tb"
files = ["model/dsk_model_pkg.sv", "tb/dsk_tb_pkg.sv", "tb/dsk_tb_ring.sv", "tb/dsk_tb_core.sv", "tb/dsk_tb.sv"]
plusargs = ["+test=delay_line", "+test=wrap"]
defines = ["DSK_DELAY_DEPTH=96"]
