# The placed netlist for the equivalence check: without the scan outputs, which the RTL ties
# to 0 and the layout drives from the chains, and without the tap cells, which have no pins.
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQ_NETLIST)
