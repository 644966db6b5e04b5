# Bannerstone-SCH top clock tree: one tree for the strips and the partitions' clock pins, repair at both corners

source flow/corners.tcl
source flow/clock_tree.tcl
read_db $results/place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use

# Tracker clock pins off the tree
# The tree builder would give the macros a branch of their own, balanced apart from the registers
# that they talk to. Their pins come off the net now and go onto the register tree after it is built.
set tracker_clocks [unhook_clock_pins $tracker_master clk]

# Trees
# One tree from the clk pin feeds the registers and clock gates of the three strips and the four
# partitions' clock pins. The tree builder takes each partition's insertion delay from its timing
# view and drives the pin that much earlier, so the partitions' own registers are clocked with the
# top's. Gated branches are balanced against the free ones. pclk gets a small tree of its own.
# The trunk is left to the builder too. A trunk built by hand, with a tap for each strip and trees
# grown below the taps, left every clock gate's branch unbalanced, because the builder balances
# gates only within one tree, and the clock arrivals spread over 670 ps.
# LVT buffers, sized by load. The sink slew is set at SS so that the typical corner stays under the
# 60 ps that sign-off allows at register clock pins.
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew      30
set cts_max_sink_slew 75
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_sink_slew $cts_max_sink_slew -no_gate_clones

# Tracker clock pins on the register tree
hang_on_leaves $tracker_clocks

# Constraints behind the tree
read_constraints
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
puts [format "Mean register clock arrival before repair: %.1f ps at SS, %.1f ps at FF" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Repair at both corners
repair_modes
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
file delete -force $results/cts_clock.rpt
foreach corner [dict keys $corner_libraries] {
  report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $results/cts_clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $results/cts_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $results/cts_clock.rpt
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/cts_paths.rpt
report_stage cts [list clock_arrival_slow_ps [format %.1f [mean_clock_arrival clk slow]] \
  clock_arrival_fast_ps [format %.1f [mean_clock_arrival clk fast]]]

write_stage cts
