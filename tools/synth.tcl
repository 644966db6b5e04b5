# Synthesis of one level with gatesyn, driven by tools/flow.mk

set design   $env(DESIGN)
set platform $env(PLATFORM_DIR)
set out      $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# Libraries at SS
# LVT comes first, so the flip-flops and clock buffers are LVT. RVT and SLVT follow
# for the logic, and the macros' SS views come last because the first file sets the units.
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
foreach macro_lib $env(MACRO_LIBS) {
  read_liberty $macro_lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells left out
# The platform bars the smallest drive strengths, whose pins are hard to reach. DFFHQx4 has no
# scan twin, scan cells come in after the floorplan, and flip-flops stay LVT. Cells that the RTL
# instantiates (clock gates, reset synchronizers) are kept as written.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*
              DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers keep their names, so the register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
# Hardened blocks stay instances, with the ports of their RTL.
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $design {*}$parameters {*}$boxes {*}$env(RTL_FILES)
link_design $design

# Constraints in the main mode
# Synthesis times with a late derate 5% above the layout's, to leave room for the wires and
# buffers that placement adds to paths that the estimate calls met.
read_sdc -read_dir /opt/signoff $env(SDC_FILE)
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Write the inner stages for the equivalence checker, which cannot pair the registers of a
# netlist of this size with the RTL without them. The netlist stays the same, byte for byte.
file delete -force $out/stages
synthesize -effort medium -stages $out/stages

# Results
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_ends.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
