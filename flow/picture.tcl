# Layout picture from the placed DEF, drawn by OpenROAD's viewer

set platform $::env(PLATFORM_DIR)
set layout $::env(PICTURE_DEF)
set picture $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $layout

# Cells, macros and pins, without the supply straps that would hide the placement
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture

set block [ord::get_db_block]
set macros 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[$inst isPlaced]} {
    incr cells
  }
}
if {![file exists $picture] || [file size $picture] < 10000 || $macros != $::env(SRAM_COUNT) || $cells == 0} {
  puts "Picture $picture failed: $macros macros, $cells placed cells"
  exit 1
}
puts "Picture $picture: $macros macros, $cells placed cells, [file size $picture] bytes"
