# ============================================================================
# picture.tcl : PNG of a stage's DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins: the power grid hides the placement at this scale.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $::env(PICTURE_PNG)]
