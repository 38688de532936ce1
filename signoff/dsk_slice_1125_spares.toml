# the slice with spare cells (release 1.5) at the 1.125 GHz grade: core clock 888 ps
include = ["signoff/dsk_slice_1125.limits.toml", "signoff/dsk_slice_parts.toml", "signoff/dsk_slice_spares_parts.toml"]
design = "designs/dsk_slice_1125.json"

[[mode]]
name = "func"
sdc = ["constraints/dsk_slice_func.sdc"]
vars = { DSK_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/dsk_slice_shift.sdc"]
