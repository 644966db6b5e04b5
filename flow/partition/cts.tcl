# Subchannel scheduler clock tree: root gate at the clock pin, register tree, repair at both corners

source flow/corners.tcl
source flow/clock_tree.tcl
read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port buffers
# Sign-off wants a buffer between every port and the logic behind it. The scan enable and test
# mode are freed for this, because an input under case analysis gets none.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Root clock gate
# The gate goes in the top row under the clock pin and is fixed there, so the idle clock stops
# before any of the tree and the tree grows below it.
set root_gate u_root_gate.u_icg
set gate [$block findInst $root_gate]
if {$gate eq "NULL"} {
  error "no root clock gate $root_gate"
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set top_row {}
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
set site [[$top_row getSite] getWidth]
set row_x [lindex [$top_row getOrigin] 0]
set gate_x [expr {$row_x + round(($pin_x - [[$gate getMaster] getWidth] / 2 - $row_x) / double($site)) * $site}]
$gate setOrient [$top_row getOrient]
$gate setLocation $gate_x [lindex [$top_row getOrigin] 1]
detailed_placement
$gate setPlacementStatus FIRM
lassign [$gate getLocation] x y
puts [format "Root clock gate %s at %.3f %.3f um" $root_gate [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Write-buffer clock pins off the tree
# The tree builder would give the macros a branch of their own, balanced apart from the registers
# that they talk to. Their pins come off the net now and go onto the register tree after it is built.
set macro_clocks [unhook_clock_pins $macro_master clk]

# Tree
# LVT buffers, sized by load. The sink slew is set at SS so that the typical corner stays under
# the 60 ps that sign-off allows at register clock pins. Skew is held to 30 ps, the distance from
# the mean arrival that sign-off allows the registers on port paths.
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      30
set cts_max_sink_slew 75
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_sink_slew $cts_max_sink_slew -no_gate_clones

# Write-buffer clock pins on the register tree
# Each macro joins the leaf net whose driver is nearest its clock pin, on the branch that it came
# from, so it is clocked with the registers that feed it and read it. That leaf's driver becomes a
# root-size buffer, since with the macro added its registers' clock slew reached 64 ps at TT after
# routing, over the 60 ps that sign-off allows.
hang_on_leaves $macro_clocks $cts_root_buffer

# Constraints behind the tree
read_constraints {estimate_parasitics -placement}
report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair at both corners
repair_modes
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
file delete -force $results/cts_clock.rpt
foreach corner [dict keys $corner_libraries] {
  report_clock_latency -corner $corner -digits 1 >> $results/cts_clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $results/cts_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $results/cts_clock.rpt
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/cts_paths.rpt
report_stage cts

write_stage cts
