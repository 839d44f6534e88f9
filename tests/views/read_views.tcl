# Block LEF with the kit's technology LEF, and one Liberty model, in a session of its own

source $::env(TRIAL_DIR)/settings.tcl
set settings [read_settings $::env(TRIAL_SETTINGS)]
set views [views_dir $settings]
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set library conchos_pcd_${mode}_$corner
lassign [setting $settings die] width height

read_lef $::env(TRIAL_TECH_LEF)
read_lef $views/conchos_pcd.lef
read_liberty $views/$library.lib

set master [[ord::get_db] findMaster conchos_pcd]
if {$master eq "NULL"} { error "no LEF macro conchos_pcd" }
set lef_width [expr {[$master getWidth] / 1000.0}]
set lef_height [expr {[$master getHeight] / 1000.0}]
set cells [get_lib_cells $library/*]
set pins [llength [get_lib_pins $library/conchos_pcd/*]]
puts "LEF macro conchos_pcd $lef_width x $lef_height, [llength [$master getMTerms]] pins"
puts "Liberty library $library, cells [get_full_name $cells], $pins pins"
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "conchos_pcd"} {
  puts "READ FAIL $mode $corner: library $library holds [llength $cells] cells"
} elseif {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
  puts "READ FAIL $mode $corner: LEF size $lef_width x $lef_height against $width x $height"
} else {
  puts "READ PASS $mode $corner"
}
