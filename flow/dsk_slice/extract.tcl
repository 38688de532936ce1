# Parasitics of a routed stage, one SPEF a corner. The kit's extraction rules hold one model,
# so the three files carry the same values, under the names that the top reads.
set kit $::env(KIT_DIR)
set folder $::env(SLICE_BUILD)/$::env(REPORT_STAGE)

read_db $folder/dsk_slice.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $folder/dsk_slice_$corner.spef
}
