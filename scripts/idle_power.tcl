# Standard-cell power of the idle run against the sustained workload, on the final netlist

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set design $::env(DESIGN)
set summary [open $report_dir/idle_power_$design.txt w]

proc fail {message} {
  puts $::summary "IDLE POWER $::design: FAIL $message"
  close $::summary
  puts "IDLE POWER $::design: FAIL $message"
  exit 1
}

foreach name {SPEF SDC_FILE IDLE_LOG IDLE_VCD WORKLOAD_LOG WORKLOAD_VCD} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    fail "netlist $netlist cannot be read"
  }
}

# Windows of the runs
# Each run prints the start and end of its window as FIGURE lines, in ns, and must have passed.
proc window {log start end} {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
    fail "$log: the run did not pass"
  }
  set times {}
  foreach figure [list $start $end] {
    if {![regexp -line "^FIGURE $figure (\[0-9\]+)\$" $text -> value]} {
      fail "$log: no FIGURE $figure"
    }
    lappend times $value
  }
  return $times
}
set idle_window     [window $::env(IDLE_LOG) idle_start_ns idle_end_ns]
set workload_window [window $::env(WORKLOAD_LOG) workload_start_ns workload_end_ns]

# Time step of a dump in ns, from its header
proc dump_step_ns {vcd} {
  set file [open $vcd]
  set header [read $file 4096]
  close $file
  if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
    fail "$vcd: no timescale in its header"
  }
  expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}
}

# Libraries at the power corner
set corner_suffix $::env(POWER_CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [lindex [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_suffix}_nldm_*.lib] 0]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner_suffix}_nldm_*.lib.gz] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Design
# At the top, the partition's netlist and parasitics serve every copy. Each window links the design
# afresh, so that no activity of the other run is left on a pin. A placed top has no clock tree,
# and its clocks stay ideal, since the slew of one unbuffered clock net would inflate every
# register's internal power.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
set ::env(SIGNOFF_MODE) func
set clock_tree [expr {![info exists ::env(CLOCK_TREE)] || $::env(CLOCK_TREE)}]
proc load_design {} {
  link_design -hier $::design
  read_spef $::env(SPEF)
  if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    set copies [get_cells -filter "ref_name == $::env(PARTITION)" *]
    if {[llength $copies] == 0} {
      fail "no instance of $::env(PARTITION) in $::design"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $::env(PARTITION_SPEF)
    }
  }
  set ::clock_tree_built $::clock_tree
  read_sdc $::env(SDC_FILE)
  if {$::clock_tree} {
    set_propagated_clock [all_clocks]
  }
}

# Power of one window
# Activity comes from a gate-level run of this netlist, so every pin, clock pins and gated clocks
# included, toggles as simulated. A pin that the dump leaves out would be priced at the default
# activity, so the share of annotated pins is held to a floor.
set minimum_annotated_pct 95.0
proc window_power {name vcd window} {
  load_design
  set step [dump_step_ns $vcd]
  lassign $window start end
  read_vcd -scope $::env(VCD_SCOPE) -nets \
    -begin_time [expr {round($start / $step)}] -end_time [expr {round($end / $step)}] $vcd

  with_output_to_variable annotation {report_activity_annotation}
  set file [open $::report_dir/idle_power_${::design}_${name}_annotation.rpt w]
  puts $file $annotation
  close $file
  if {![regexp -nocase -line {^\s*vcd\s+([0-9]+)$} $annotation -> annotated] ||
      ![regexp -nocase -line {^\s*unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
    fail "$name: the activity annotation report could not be read"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$annotated_pct < $::minimum_annotated_pct} {
    fail [format "%s: only %.1f%% of pins have activity from the dump" $name $annotated_pct]
  }

  report_power > $::report_dir/idle_power_${::design}_${name}.rpt
  with_output_to_variable text {report_power -format json -digits 4}
  set power [dict create annotated_pct $annotated_pct]
  foreach group {sequential combinational clock macro pad total} {
    set pattern [format {"%s"\s*:\s*\{[^\}]*"total"\s*:\s*([-0-9.eE+]+)} $group]
    if {![regexp -nocase $pattern $text -> watts]} {
      fail "$name: no $group total in the power report"
    }
    dict set power $group $watts
  }
  dict set power cells [expr {[dict get $power sequential] + [dict get $power combinational] \
    + [dict get $power clock]}]
  return $power
}

set idle     [window_power idle $::env(IDLE_VCD) $idle_window]
set workload [window_power workload $::env(WORKLOAD_VCD) $workload_window]

# Ratio
set limit_pct 15.0
set ratio_pct [expr {100.0 * [dict get $idle cells] / [dict get $workload cells]}]
puts $summary "corner $corner_suffix, scope $::env(VCD_SCOPE)"
puts $summary [format "%-10s %10s %14s %10s %10s %10s %9s" run sequential combinational clock \
  cells macro annotated]
foreach {name power} [list idle $idle workload $workload] {
  puts $summary [format "%-10s %10.3f %14.3f %10.3f %10.3f %10.3f %8.1f%%" $name \
    [expr {1e3 * [dict get $power sequential]}] [expr {1e3 * [dict get $power combinational]}] \
    [expr {1e3 * [dict get $power clock]}] [expr {1e3 * [dict get $power cells]}] \
    [expr {1e3 * [dict get $power macro]}] [dict get $power annotated_pct]]
}
puts $summary [format "idle_cell_power_mw %.3f" [expr {1e3 * [dict get $idle cells]}]]
puts $summary [format "workload_cell_power_mw %.3f" [expr {1e3 * [dict get $workload cells]}]]
puts $summary [format "idle_ratio_pct %.2f" $ratio_pct]
if {$ratio_pct > $limit_pct} {
  fail [format "idle draws %.2f%% of full load, over %.0f%%" $ratio_pct $limit_pct]
}
puts $summary "IDLE POWER $design: PASS"
close $summary
puts [format "IDLE POWER %s: PASS, idle %.2f%% of full load" $design $ratio_pct]
