# Bannerstone-SCH top timing ECO on the routed database, from extracted parasitics

source flow/corners.tcl
source flow/clock_tree.tcl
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

# DFI port register branch
# The tree builder balances the DFI port registers' own branch on placement's estimate, and on
# extracted wires it came out 43 ps ahead of the mean clock arrival at SS and 19 ps at FF. An early
# branch costs hold cells on the DFI outputs, whose minimum delay counts from the mean, and a late
# one costs them on the paths from the partitions into these registers. Buffers go in at the head of
# the branch, one at a time on these wires, until it leads the mean by 10 ps or less at FF, where
# the two sides together took the fewest hold cells. The repairs below keep them.
set dfi_delay_buffer     BUFx4_ASAP7_75t_L
set dfi_branch_lead      10
set dfi_branch_limit     4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dfi_head [branch_head [[$block findBTerm clk] getNet] {u_dfi_port*}]
if {$dfi_head eq ""} {
  error "no branch of the clock tree clocks the DFI port registers alone"
}
set dfi_delays {}
while {1} {
  set offsets [branch_offsets $dfi_head clk]
  puts [format "DFI port registers after %d delay buffers: %+.1f ps from the mean at SS, %+.1f ps at FF" \
    [llength $dfi_delays] [dict get $offsets slow] [dict get $offsets fast]]
  if {[dict get $offsets fast] >= -$dfi_branch_lead} {
    break
  }
  if {[llength $dfi_delays] == $dfi_branch_limit} {
    error "the DFI port registers are still clocked early after $dfi_branch_limit delay buffers"
  }
  lassign [$dfi_head getLocation] x y
  lappend dfi_delays [get_full_name [insert_buffer -buffer_cell $dfi_delay_buffer \
    -load_pins [get_pins [$dfi_head getName]/A] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name dfi_clock_delay -net_name dfi_clock_delay]]
}
if {[llength $dfi_delays]} {
  set_dont_touch [get_cells $dfi_delays]
}

# DFI output hold against flat timing
# Flat timing picks the outputs' reference register from every register of the design, those in the
# partitions too, while this session sees the partitions as timing views. On the layout of commit
# 758715d flat timing read the DFI outputs' hold 28 ps worse at FF than this session (a reference
# register 18 ps later and 10 ps less reconvergence credit), and one output missed by 1 ps. Their
# minimum delay is taken 30 ps tighter for the repairs below and put back to the SDC's after them.
set dfi_flat_hold_offset 30
set_output_delay {*}$outside -min -$dfi_flat_hold_offset $dfi_outputs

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
set_output_delay {*}$outside -min 0 $dfi_outputs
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
set offsets [branch_offsets $dfi_head clk]
report_stage eco [list eco_cells $changed eco_removed $removed drc_count $drc_count \
  dfi_clock_delays [llength $dfi_delays] dfi_clock_offset_slow_ps [format %.1f [dict get $offsets slow]] \
  dfi_clock_offset_fast_ps [format %.1f [dict get $offsets fast]]]
