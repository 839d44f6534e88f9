# Liberty model of one mode and corner in a session of its own, with the chip-side budgets

source $::env(TRIAL_DIR)/settings.tcl
set settings [read_settings $::env(TRIAL_SETTINGS)]
set views [views_dir $settings]
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)

# Views
foreach library [kit_libraries $views $corner] {
  if {[string match *INVBUF_LVT* $library]} { read_liberty $library }
}
read_liberty $views/conchos_pcd_${mode}_$corner.lib
read_verilog $::env(TRIAL_TOP)/views_model_top.v
link_design views_model_top

# Clocks and modes
foreach line [dict get $settings clock] {
  lassign $line clock_mode clock period
  if {$clock_mode eq $mode} { create_clock -name $clock -period $period [get_ports $clock] }
}
foreach line [dict get $settings case] {
  lassign $line case_mode port value
  if {$case_mode eq $mode} { set_case_analysis $value [get_ports $port] }
}

# The model keeps its clock tree in min and max_clock_tree_path, which the timer adds only to a
# propagated clock, so the clocks are propagated as on a chip after its own tree is built.
set_propagated_clock [all_clocks]
lassign [setting $settings uncertainty] setup_uncertainty hold_uncertainty
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Port environment
set_driving_cell -lib_cell [lindex [setting $settings driver] 0] -pin Y [all_inputs]
set_load [lindex [setting $settings load] 0] [all_outputs]

# Derates: the chip's own on its cells and wires, as the SDC view puts them on the port drivers,
# and the model's on the block, which the notes set to none.
lassign [setting $settings chip_derate] early late
set_timing_derate -early $early
set_timing_derate -late $late
lassign [setting $settings model_derate] early late
foreach type {-cell_delay -cell_check} {
  set_timing_derate $type -early $early [get_cells u_pcd]
  set_timing_derate $type -late $late [get_cells u_pcd]
}

# Mean clock arrival inside the block: the notes give it from the clock edge at the input of the
# interface's driver on the clock port, which is the clock at the top's port here.
set latency [dict create]
foreach line [dict get $settings mean_arrival] {
  lassign $line arrival_corner clock early late
  if {$arrival_corner eq $corner} {
    dict set latency $clock early $early
    dict set latency $clock late $late
  }
}

# Budgets
foreach line [dict get $settings budget] {
  set names [expand_names [lassign $line budget_mode direction clock budget]]
  if {$budget_mode ne $mode} { continue }
  if {![dict exists $latency $clock]} { error "settings: no mean arrival of $clock at $corner" }
  set ports [get_ports $names]
  set early [dict get $latency $clock early]
  set late [dict get $latency $clock late]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
    set_output_delay -clock $clock -min [expr {-$late}] $ports
  }
}

# Reset wires
set resets [lassign [setting $settings reset_bound] bound]
set_max_delay -ignore_clock_latency $bound -from [get_ports $resets]
set_false_path -hold -from [get_ports $resets]

# Clock arrival at the block's clock pins, for the record, where the make file asks for it
set extra {}
foreach line [dict get $settings clock] {
  lassign $line clock_mode clock
  if {$clock_mode ne $mode || ![info exists ::env(TRIAL_CLOCK_PINS)]} { continue }
  set pin [get_pins u_pcd/$clock]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  lappend extra "reference $clock u_pcd/$clock late $late early $early"
}

set header "record model release [lindex [setting $settings release] 0] corner $corner mode $mode"
write_port_record $::env(TRIAL_RECORD) $header $extra
puts "model timing: [llength [get_ports *]] ports at $corner in $mode mode"
