# the slice with spare cells (release 1.5) at the 1.0625 GHz grade: core clock 941 ps
include = ["signoff/dsk_slice.limits.toml", "signoff/dsk_slice_parts.toml", "signoff/dsk_slice_spares_parts.toml"]
design = "designs/dsk_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/dsk_slice_func.sdc"]
vars = { DSK_GRADE = "1062" }

[[mode]]
name = "shift"
sdc = ["constraints/dsk_slice_shift.sdc"]
