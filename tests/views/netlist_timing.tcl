# Netlist with its SPEF and SDC view, one mode at one corner: times and slacks at every port

source $::env(TRIAL_DIR)/settings.tcl
set settings [read_settings $::env(TRIAL_SETTINGS)]
set views [views_dir $settings]
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)

# Views
foreach library [kit_libraries $views $corner] { read_liberty $library }
read_verilog $views/conchos_pcd.v
link_design conchos_pcd
read_spef $views/conchos_pcd_$corner.spef
read_sdc $views/conchos_pcd_$mode.sdc

# Reference pins of the port delays
set handle [open $views/conchos_pcd_$mode.sdc]
set references [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $handle
if {[dict size $references] == 0} { error "$views/conchos_pcd_$mode.sdc: no -reference_pin" }

set extra {}
dict for {clock pin} $references {
  set object [get_pins $pin]
  lappend extra "reference $clock $pin late [get_property $object arrival_max_rise] early [get_property $object arrival_min_rise]"
}
set header "record netlist release [lindex [setting $settings release] 0] corner $corner mode $mode"
write_port_record $::env(TRIAL_RECORD) $header $extra
puts "netlist timing: [llength [get_ports *]] ports at $corner in $mode mode"
