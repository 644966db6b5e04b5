# Libraries and views at SS for every layout stage of the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

set results $::env(RESULTS_DIR)
set design  $::env(DESIGN)
source $::env(FLOW_DIR)/settings.tcl

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
