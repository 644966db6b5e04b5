# Subchannel scheduler placement: timing-driven global placement, repair and legalization

source $::env(FLOW_DIR)/load.tcl
read_db $results/scan.odb
read_sdc $::env(SDC_FILE)

source $platform/setRC.tcl
set_dont_use $layout_dont_use

# Placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Repair
# The func mode holds scan_en and test_mode at 0, and repair leaves a constant net unbuffered.
# Both are freed for the repair, so that the scan enable gets its buffer tree, and held again after.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
# Clocks are still ideal here, so the slack leaves out skew; the SDC's 5% derates and 30 ps of
# setup uncertainty are in.
estimate_parasitics -placement
report_design_area
report_design_area > $results/place_area.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt

# Threshold mix
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
dict for {vt count} $vt_counts {
  puts [format "Cells of threshold %-2s %7d (%.1f%%)" $vt $count [expr {100.0 * $count / $vt_total}]]
}

# Worst endpoints with their start and logic depth
set table [open $results/place_worst.rpt w]
puts $table [format "%-9s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set cells {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_full_name $inst] ni $cells} {
      lappend cells [get_full_name $inst]
    }
  }
  puts $table [format "%-9.1f %-6d %-60s %s" [sta::time_sta_ui [$path_end slack]] [expr {[llength $cells] - 1}] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $table

# Congestion estimate from a first global route
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt

write_stage place
