# core clock period in ps of each speed grade: 1062 for 1.0625 GHz, 1125 for 1.125 GHz (888 ps is
# 1.126 GHz, rounded to the fast side). DSK_GRADE names the grade, as a Tcl global (sign-off's
# mode vars) or in the environment (make's GRADE), and 1062 stands without it. make reads the
# table too, so each grade keeps a line of its own.
set ::dsk_grades {
  1062 941
  1125 888
}

proc dsk_grade {} {
  if {[info exists ::DSK_GRADE]} {
    set grade $::DSK_GRADE
  } elseif {[info exists ::env(DSK_GRADE)]} {
    set grade $::env(DSK_GRADE)
  } else {
    set grade 1062
  }
  if {![dict exists $::dsk_grades $grade]} {
    error "DSK_GRADE '$grade' names no speed grade; the grades are [dict keys $::dsk_grades]"
  }
  return $grade
}

proc dsk_core_period {} {
  return [dict get $::dsk_grades [dsk_grade]]
}
