# Balance of the top's clock branches and scan order by leaf, after the trees

source [file dirname [info script]]/clock_branches.tcl
set ::branch_pads 0
balance_branches [lindex $corners 0] [lrange $corners 1 end] -placement branch_pad

# scan order by clock leaf
# The chains are stitched again with the same members, one leaf after another.
# Buffers that placement put on the old scan paths are left without loads and go.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}
set ::scan_by_leaf 1
source [file dirname [info script]]/scan_stitch.tcl
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match trunk_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [lsearch -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1] >= 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr unloaded
    set removed 1
  }
}
puts "scan order by leaf: $unloaded buffers without loads removed"
