# Subchannel scheduler finish: fill, supplies, final checks and the final database, DEF and netlist

source flow/corners.tcl
read_db $results/eco.odb
read_constraints
source $platform/setRC.tcl

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires over them.
# Each threshold has its own, since a gap takes the implant of the cells beside it.
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Router check
drt::check_drc -output_file $results/finish_drc.rpt
set drc_count [count_violations $results/finish_drc.rpt]
puts "Router DRC violations: $drc_count"

# Final database, DEF and netlist
# The netlist leaves out the fillers and taps, which have no function.
write_stage finish
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $results/final.v

# Reports on extracted wires
extract_routed $results/final.spef
read_constraints {foreach corner [dict keys $corner_libraries] {read_spef -corner $corner $results/final.spef}}
report_design_area
report_design_area > $results/finish_area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/finish_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/finish_paths.rpt
report_stage finish [list drc_count $drc_count]
