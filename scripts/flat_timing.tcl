# Flat timing of the top with every partition copy from its own netlist and parasitics, one corner a session

set corner $::env(CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set check  [dict get {slow max fast min} $corner]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/flat_$corner.txt w]

proc fail {message} {
  puts $::summary "FLAT TIMING $::corner: FAIL $message"
  close $::summary
  puts "FLAT TIMING $::corner: FAIL $message"
  exit 1
}

foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}

# Libraries
# Only Liberty is read, so the netlists link for timing alone and fill or tap cells stay empty boxes.
# The partition's own timing view is left out, so that its module comes from its netlist.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [lindex [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_*.lib] 0]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib.gz] 0]
  }
}
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}

# Netlists
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

set partition_cell $::env(PARTITION)
set copies [get_cells -filter "ref_name == $partition_cell" *]
if {[llength $copies] == 0} {
  fail "no instance of $partition_cell in $::env(TOP)"
}

# Parasitics
# The top's file covers its own nets up to the partitions' pins, and each copy reads the
# partition's file under its own instance.
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
}

# A copy whose file matched nothing would be timed with no wires at all, so the drivers left
# without parasitics are held to a small share of the nets.
set annotation $report_dir/flat_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set found [regexp {Found ([0-9]+) unannotated drivers} [read $file] -> unannotated]
close $file
set nets [llength [get_nets -hierarchical *]]
if {!$found || $unannotated > 0.01 * $nets} {
  fail "parasitics missing on [expr {$found ? $unannotated : {an unknown number of}}] drivers of $nets nets"
}

# Constraints
# The top's SDC carries the OCV derates and the clocks' uncertainties. Until the top has its own
# tree, every clock stays ideal, partitions included: the top's clock net is then one unbuffered
# net, and its slew at the partitions' clock pins would add nanoseconds to their trees.
set ::env(SIGNOFF_MODE) func
set clock_tree [expr {![info exists ::env(TOP_CLOCK_TREE)] || $::env(TOP_CLOCK_TREE)}]
set ::clock_tree_built $clock_tree
read_sdc $::env(SDC_FILE)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Slack
set wns [worst_slack -$check]
set tns [total_negative_slack -$check]
set kind [dict get {max setup min hold} $check]
puts $summary "corner $corner ($suffix), $kind, clocks [expr {$clock_tree ? {propagated} : {ideal}}]"
puts $summary [format "%s_wns_ps %.1f" $kind $wns]
puts $summary [format "%s_tns_ps %.1f" $kind $tns]

# Worst paths, overall and across each copy's boundary
set paths $report_dir/flat_${corner}_paths.rpt
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $paths
report_checks -path_delay $check -group_path_count 3 -fields {slew capacitance} >> $paths
foreach copy $copies {
  set name [get_full_name $copy]
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $name/*]
    set path [lindex [find_timing_paths -through $pins -path_delay $check] 0]
    if {$path eq ""} {
      fail "no timed path through the ${direction}s of $name"
    }
    puts $summary [format "%s %ss: worst %s slack %.1f ps" $name $direction $kind [get_property $path slack]]
    set file [open $paths a]
    puts $file "\n$name, paths through its ${direction}s"
    close $file
    report_checks -path_delay $check -through $pins -group_path_count 1 >> $paths
  }
}

if {$wns < 0} {
  fail [format "%s slack %.1f ps, TNS %.1f ps" $kind $wns $tns]
}
puts $summary "FLAT TIMING $corner: PASS"
close $summary
puts "FLAT TIMING $corner: PASS [format {%s slack %.1f ps} $kind $wns]"
