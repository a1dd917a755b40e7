# Netlist of a laid-out level for the equivalence check, without its scan outputs

# The RTL ties scan_out low and the layout stitches the chains to it, so both
# sides of the check leave those ports out. Physical-only cells go too.
set input_db $::env(EQUIV_DB)
source [file dirname [info script]]/common.tcl

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "equivalence netlist: no scan_out port in [$block getName]"
}

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] eq "CORE_WELLTAP" || [$cell isFiller] || [$cell isEndCap]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
puts "equivalence netlist: $removed scan outputs removed"
