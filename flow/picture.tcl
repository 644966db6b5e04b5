# Picture of a layout from its DEF: cells, macros and the upper straps

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(IMAGE_FILE)
