include = "signoff/dsk_slice.limits.toml"
design = "designs/dsk_slice.json"

[files]
synth = "build/dsk_slice/synth/dsk_slice.v"
def = "build/dsk_slice/final/dsk_slice.def"
gds = "build/dsk_slice/final/dsk_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsk_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsk_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset port straight through in scan modes"
