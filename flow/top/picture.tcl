# Picture of the top's layout from its DEF: blocks, cells and pins, without the supply mesh

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The M8 and M9 straps cover most of the die, so every metal and via layer is hidden.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$hidden $::env(IMAGE_FILE)
