set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Signal metal shows; M1, the supply nets and the layers above M6 are hidden,
# since the power grid would cover the cells and the wiring
set options {}
foreach layer {M1 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list Nets/Power false]
lappend options -display_option [list Nets/Ground false]
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
