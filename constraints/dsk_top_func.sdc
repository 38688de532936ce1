# functional mode at the core period of the speed grade that DSK_GRADE names (dsk_grades.tcl)
set top_mode func
source [file join [file dirname [info script]] dsk_grades.tcl]
set core_period [dsk_core_period]
set ring_period 5000
source [file join [file dirname [info script]] dsk_top.sdc]
