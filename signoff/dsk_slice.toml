# the slice at the 1.0625 GHz grade: core clock 941 ps
include = ["signoff/dsk_slice.limits.toml", "signoff/dsk_slice_parts.toml", "signoff/dsk_slice_files.toml"]
design = "designs/dsk_slice.json"

# The functional constraints take the core period of the grade that DSK_GRADE names
# (constraints/dsk_grades.tcl); shift runs at 10 ns in both grades.
[[mode]]
name = "func"
sdc = ["constraints/dsk_slice_func.sdc"]
vars = { DSK_GRADE = "1062" }

[[mode]]
name = "shift"
sdc = ["constraints/dsk_slice_shift.sdc"]
