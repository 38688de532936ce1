# Both levels as one design for the timer: the kit's cells of every flavour and both memories
# for each corner named, both final netlists with the slice's module standing in for its
# timing view, and the parasitics of each slice copy under its path. Parasitics come before the
# constraints, which place the port budgets at the registers' mean clock arrival, and again
# after them, because a load set later is timed wrongly until they are read again.
proc flat_parasitics {corners top slice copies} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $top/dsk_top_$corner.spef
    foreach copy $copies {
      read_spef -corner $corner -path $copy $slice/dsk_slice_$corner.spef
    }
  }
}

proc read_flat_design {kit top slice corners sdc} {
  define_corners {*}[dict keys $corners]
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  dict for {corner tag} $corners {
    foreach flavour {LVT RVT SLVT} {
      dict for {group release} $releases {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release
      }
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
  }

  read_verilog $slice/dsk_slice.v
  read_verilog $top/dsk_top.v
  link_design dsk_top
  set copies [lsort [lmap cell [get_cells u_slice*] { get_full_name $cell }]]
  if {[llength $copies] != 4} { error "[llength $copies] slice copies, 4 expected" }

  flat_parasitics $corners $top $slice $copies
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  flat_parasitics $corners $top $slice $copies
  return $copies
}
