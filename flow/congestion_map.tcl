# Congestion map of a placed DEF, drawn by OpenROAD's viewer after its own global route

set platform $::env(PLATFORM_DIR)
set picture $::env(PICTURE_PNG)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Global route with the flow's layers and adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -allow_congestion

# Heat map alone, without the wires that would hide it
file delete -force $picture
save_image -resolution 0.3 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture
if {![file exists $picture] || [file size $picture] < 10000} {
  puts "Congestion map $picture failed"
  exit 1
}
puts "Congestion map $picture: [file size $picture] bytes"
