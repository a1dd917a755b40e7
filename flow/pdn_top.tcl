# Top power grid: the partition's rails and straps in the spine, M7 to M9 over all, partitions joined from M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M9 straps are the block pins through which chip integration feeds the top.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
# M6 is the only horizontal layer over the register file stacks, which fill most of the
# spine's height, so its straps come at half the M5 density and leave it to the crossbar.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# On the 446.04 um die the last M7 pair of that pitch falls outside the core,
# so bank 7's register files at the east edge hung from one VSS strap on
# their west side and dropped 14.2 mV on VSS, 2.03% against the 2% limit (run
# T22). One more pair runs 0.1 um inside the core's east edge.
set core_box [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core_box xMax] - [$core_box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 \
  -offset [expr {$core_width - 2 * 0.544 - 0.128 - 0.1}] -number_of_straps 1
# M8 and M9 carry no signals. At a pitch of 21.6 um the last M9 pair ended 18 um
# short of the east edge, and bank 7's register files there dropped 17.1 mV on
# VSS against about 10 mV for the others (run T14); at 10.8 um no register file
# is more than 6 um from a pair.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, reached from M7 on their M6 supply pins
# The top's M6 straps stop 0.1 um short of each partition, past the 0.072 um
# that wide M6 needs. Cut at the edge, the ends of two VSS straps in the
# channels sat 0.024 um from the 95.04 um partitions' corners (runs T19 to T21).
define_pdn_grid -name partitions -macro -cells hpp_part -halo {0.1 0.1 0.1 0.1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files, whose supply pins run on M4
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
