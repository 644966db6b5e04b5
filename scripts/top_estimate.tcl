# Netlist and estimated parasitics of a placed top, as inputs to flat timing before the top is routed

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

read_db $::env(TOP_DATABASE)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Parasitics from the placement
# The estimate counts each net from where its pins stand. The top's clock net has no tree yet, so
# flat timing keeps the top's clock ideal on these parasitics.
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
write_verilog $::env(TOP_NETLIST)
