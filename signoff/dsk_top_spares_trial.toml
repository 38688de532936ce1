# A trial change in metal only on the spare top (make spares-trial-top), judged by the frozen
# check alone: STATUS bit 7 and IRQ_ENABLE bit 7 from one register group. Not a release.
include = ["signoff/dsk_top.limits.toml", "flow/dsk_top/bumps.toml", "signoff/dsk_top_shared.toml"]
design = "designs/dsk_top_eco1.json"

[files]
synth = "build/dsk_top_eco1/synth/dsk_top.v"
def = "build/dsk_top_spares_trial/dsk_top.def"

# Every cell, fill included, keeps its master and place, so only the metal and via layers
# differ from the spare top.
[frozen]
start = "build/dsk_top_spares/final/dsk_top.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/dsk_top_func.sdc"]
vars = { DSK_GRADE = "1062" }

[[mode]]
name = "shift"
sdc = ["constraints/dsk_top_shift.sdc"]

[[macro]]
name = "dsk_slice"
lef = "build/dsk_slice_spares/views/dsk_slice.lef"
gds = "build/dsk_slice_spares/final/dsk_slice.gds"
lib = { slow = "build/dsk_slice_spares/views/dsk_slice_slow.lib", fast = "build/dsk_slice_spares/views/dsk_slice_fast.lib", typical = "build/dsk_slice_spares/views/dsk_slice_typical.lib" }
