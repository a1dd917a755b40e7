# Scan cells in place of plain flops, before placement

# Each DFFHQNx* takes the SDFH cell of the same drive and Vt. Clock gates and
# macros are left alone. The scan enable is joined now, and the scan inputs
# are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net in [$block getName]"
}

# The clock divider's toggle stays a plain flop. It is clocked at the root,
# some 500 ps ahead of every other clk_prof register, so in a chain its scan
# input misses setup and the next scan input or the chain's output misses
# hold, and its output net carries clk_cfg, where no hold buffer may go. In
# shift and capture test_mode selects the bypass, so the toggle never clocks
# anything under test.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]

  # The asynchronous-clear flops of the clk_cfg reset, the AXI4-Lite outputs,
  # the enables and the drop acknowledges have no scan twin and stay plain.
  if {[string match DFFASRHQN* $name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} $name -> drive vt]} {
    continue
  }
  if {[string match *clk_div*toggle* [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan cell for $name"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left != [llength $kept]} {
  error "scan swap: [expr {$left - [llength $kept]}] plain flops left"
}
global_connect
puts "scan swap: $swapped flops now SDFH, [llength $kept] kept plain ([join $kept {, }])"
