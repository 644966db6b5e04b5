# Libraries and views at SS and FF for the stages behind the clock tree, one corner a session for views

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Setup is judged at the slow corner and hold at both, as at sign-off. The typical corner serves
# only a session that names it in CORNERS.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_libraries [dict filter [dict create slow SS typical TT fast FF] script {corner suffix} {
  expr {$corner in $corners}
}]
define_corners {*}[dict keys $corner_libraries]
set library_dir $platform/lib/NLDM
dict for {corner suffix} $corner_libraries {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  }
  foreach lib $::env(MACRO_LIBS_$suffix) {
    read_liberty -corner $corner $lib
  }
}

set results $::env(RESULTS_DIR)
set design  $::env(DESIGN)
source $::env(FLOW_DIR)/settings.tcl

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Constraints behind the tree
# The SDC's port budgets count from the mean clock arrival once the tree is built, at a reference
# register that the SDC picks from the arrivals it reads. Read before any wires, it picks from
# arrivals without wire delay, so with a parasitics script given the SDC is read again on the
# stage's own wires, as sign-off reads it after its extraction.
proc read_constraints {{parasitics ""}} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    uplevel #0 $parasitics
  }
}

# Repair in both modes
# The scan enable and test mode are freed for the electrical repair, so that the scan enable keeps
# its buffer tree. Setup is repaired in func. Hold is repaired in func and again with the scan enable
# held at 1, so that the shift paths into the scan inputs get their hold buffers too. Test mode stays
# at 0 there, because a clock gate held open by it passes no edge in the timer. A last setup pass
# wins back what the hold cells moved.
# The hold margin leaves room for flat timing at the top, which has read hold inside a block a few
# picoseconds worse than the block alone. A level's settings may give its own.
if {![info exists hold_margin]} {
  set hold_margin 10
}
proc repair_modes {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup
  repair_timing -hold -hold_margin $::hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $::hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup
}

# Routed parasitics
# The via resistances are the platform's, which its technology LEF leaves out, so the extraction
# matches the one that sign-off makes from the same rules. A level whose settings give an extraction
# command (the top) extracts the stage's DEF in a session of that tool, because the router's own
# extractor reads the top's wires with about 10% more capacitance than sign-off's (20% on M2), and
# the routed worst setup slack came out 17 ps lower with it.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_routed {spef} {
  if {[info exists ::env(EXTRACT_RUN)]} {
    set def [file rootname $spef]_extract.def
    write_def $def
    set log [file rootname $spef]_extract.log
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_CUTS) $::cut_resistance
    if {[catch {exec {*}$::env(EXTRACT_RUN) flow/extract.tcl >& $log} message]} {
      error "extraction of $def failed, see $log: $message"
    }
    file delete $def
  } else {
    foreach {layer ohms} $::cut_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner [dict keys $::corner_libraries] {
    read_spef -corner $corner $spef
  }
}

# Slew, load and fanout
# The scan enable and test mode are freed for the report, since the timer gives no slew on a net
# under case analysis, and sign-off judges their buffer trees. Returns the count of violations.
proc report_electrical {file} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set report [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $report]]
  close $report
  return $count
}

# Router violations in a report of the router or its checker
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# Stage figures
# One line each for the run table: setup at the slow corner, hold at both, and the electrical
# violations, whose list goes to STAGE_electrical.rpt.
proc report_stage {name {extra {}}} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set figures [list stage $name cells $cells cell_area_um2 [format %.1f $area] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]]
  if {[dict exists $::corner_libraries slow]} {
    lappend figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
    lappend figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
  }
  foreach corner [dict keys $::corner_libraries] {
    lappend figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
  }
  lappend figures electrical_violations [report_electrical $::results/${name}_electrical.rpt]
  lappend figures {*}$extra
  set file [open $::results/${name}_figures.txt w]
  foreach {key value} $figures {
    puts $file "$key $value"
    puts "Figure $key $value"
  }
  close $file
}

# Masters of every instance, before an ECO repair
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize only what an ECO changed
# Cells that kept their place and size are locked while the new and resized ones are legalized, so
# that the router has only their nets to redo. Returns the counts of new or resized and of removed cells.
proc legalize_changes {masters} {
  set block [ord::get_db_block]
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
  return [list $changed $removed]
}
