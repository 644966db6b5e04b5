# Bannerstone-SCH top timing ECO on the routed database, from extracted parasitics

source flow/corners.tcl
read_db $results/route.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Extracted parasitics
# The route stage's own extraction is read rather than made again here, because extraction drops
# the router's patches from the loaded database, and the wires that the ECO leaves alone would be
# written out without them.
read_constraints {foreach corner [dict keys $corner_libraries] {read_spef -corner $corner $results/route.spef}}
report_worst_slack -max
report_worst_slack -min
puts "Electrical violations: [report_electrical $results/eco_before_electrical.rpt]"

# Repair
set masters [instance_masters]
global_route -start_incremental
repair_modes

# Setup margin
# With sign-off's extraction the flow's timer reads the worst setup paths up to 10 ps worse than
# sign-off and never better, and hold within 1 ps. The margin is left for the nets that the ECO
# reroutes, which it repairs on global-route estimates. Hold is repaired again behind it in both modes.
set eco_setup_margin 5
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
lassign [legalize_changes $masters] changed removed

# Incremental route
global_route -end_incremental
file delete -force $results/eco_drc.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set drc_count [count_violations $results/eco_drc.rpt]
puts "Router DRC violations: $drc_count"
write_stage eco

# Reports on extracted wires
extract_routed $results/eco.spef
read_constraints {foreach corner [dict keys $corner_libraries] {read_spef -corner $corner $results/eco.spef}}
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/eco_paths.rpt
report_stage eco [list eco_cells $changed eco_removed $removed drc_count $drc_count]
