# Bannerstone-SCH top routing: global route, repair on its wires, detailed route

source flow/corners.tcl
read_db $results/cts.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# Global route
# Signals stay on M2 to M7, with M8 and M9 left to the bump straps. Without -allow_congestion the
# router stops the stage on any overflow that it cannot clear, so a stage that goes on has none.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/route_congestion.rpt -verbose
read_constraints {estimate_parasitics -global_routing}
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
# Setup and slew only, as behind the tree: hold is left to the ECO.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so the check finds nothing to repair. It stays
# as a guard for a technology file that has them.
set antenna_violations [check_antennas -report_file $results/route_antenna.rpt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations on the global routes"
}

# Detailed route
file delete -force $results/route_drc.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set drc_count [count_violations $results/route_drc.rpt]
puts "Router DRC violations: $drc_count"
write_stage route

# Reports on extracted wires
extract_routed $results/route.spef
report_design_area
report_clock_latency -include_internal_latency -digits 1 > $results/route_clock.rpt
report_clock_skew -digits 1 >> $results/route_clock.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/route_paths.rpt
report_stage route [list overflow 0 antenna_violations $antenna_violations drc_count $drc_count \
  clock_arrival_slow_ps [format %.1f [mean_clock_arrival clk slow]] \
  clock_arrival_fast_ps [format %.1f [mean_clock_arrival clk fast]]]
