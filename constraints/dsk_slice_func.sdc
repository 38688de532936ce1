# functional mode at the core period of the speed grade that DSK_GRADE names (dsk_grades.tcl)
set slice_mode func
source [file join [file dirname [info script]] dsk_grades.tcl]
set slice_period [dsk_core_period]
source [file join [file dirname [info script]] dsk_slice.sdc]
