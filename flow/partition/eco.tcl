# Subchannel scheduler timing ECO on the routed database, from extracted parasitics

source flow/corners.tcl
read_db $results/route.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# Extracted parasitics
extract_routed $results/eco_before.spef
read_constraints {foreach corner [dict keys $corner_libraries] {read_spef -corner $corner $results/eco_before.spef}}
report_worst_slack -max
report_worst_slack -min
puts "Electrical violations: [report_electrical $results/eco_before_electrical.rpt]"

# Cells before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
global_route -start_incremental
repair_modes

# Legalize only what changed
# Cells that kept their place and size are locked while the new and resized ones are legalized, so
# that the router has only their nets to redo.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
set removed [expr {[dict size $masters] + $changed - [llength [$block getInsts]]}]
puts "ECO cells: $changed new or resized, $removed removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
