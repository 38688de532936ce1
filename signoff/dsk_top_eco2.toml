# the top after ECO 2 (lookup-invalid status, metal and vias only) at the 1.0625 GHz grade: core clock 941 ps
include = ["signoff/dsk_top.limits.toml", "flow/dsk_top/bumps.toml", "signoff/dsk_top_shared.toml", "signoff/dsk_top_eco2_parts.toml", "signoff/dsk_top_eco2_frozen.toml"]
design = "designs/dsk_top_eco2.json"

# the spare slice's sign-off run of the same grade, which the levels check reads: its whole
# run, or the release run with -D slice_run=dsk_slice_spares_release
[vars]
slice_run = "dsk_slice_spares"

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
report = "build/signoff/$slice_run/report.json"
