# Layout pictures

set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
file mkdir $out

# Draw the whole block small
save_image -width 900 $out/layout.png
if {![file exists $out/layout.png]} {
  error "layout_picture: no picture was written"
}
puts "layout_picture: wrote $out/layout.png"
