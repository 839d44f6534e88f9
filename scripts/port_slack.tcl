# Setup and hold slack at every port in one mode at one corner, of the routed block or of its
# Liberty model in a wrapper, both with the mode's own port drivers and loads

set corner $::env(PORT_SLACK_CORNER)
set mode $::env(PORT_SLACK_MODE)
set source $::env(PORT_SLACK_SOURCE)
set timing_corners [list $corner]
source flow/setup.tcl

if {$source eq "block"} {
  read_db $::env(FINAL_DIR)/$design.odb
  read_spef $::env(FINAL_DIR)/$design.spef
} elseif {$source eq "model"} {
  read_lef $::env(PORT_SLACK_LEF)
  read_liberty $::env(PORT_SLACK_MODEL)
  read_verilog $::env(PORT_SLACK_WRAPPER)
  link_design ${design}_model_top
} else {
  stage_fail "unknown source $source"
}

# Constraints
# The clock tree is not marked built, so every port delay counts from the clock at its port and
# the block and the model see the same external arrivals. The chip leaves the model underated,
# as its own derates are already in every arc.
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$source eq "model"} {
  set model_cells [get_cells u_block]
  if {[llength $model_cells] != 1} {
    stage_fail "the wrapper holds no block instance u_block"
  }
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0 $model_cells
    set_timing_derate $side -cell_check 1.0 $model_cells
  }
}

# Arrival at the register clock pin that the SDC view counts each clock's port budgets from
set references {}
if {$source eq "block"} {
  set channel [open $::env(PORT_SLACK_REFERENCE_SDC)]
  set view [read $channel]
  close $channel
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp "\\-clock \\\[get_clocks \\{$name\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]" \
      $view -> pin_name]} {
      stage_fail "no reference pin for $name in $::env(PORT_SLACK_REFERENCE_SDC)"
    }
    set pin [get_pins $pin_name]
    lappend references "reference $name $pin_name early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]"
  }
}

set lines [list \
  "# Port slack of the $source in $mode mode at $corner, with constraints/$mode.sdc and port delays" \
  "# from the clock port. Times in ps." \
  "corner $corner" "mode $mode" "source $source" {*}$references]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set clocks [lmap clock [get_property $port clock_domains] {get_full_name $clock}]
  set line "port [get_full_name $port] $direction clocks [expr {$clocks eq {} ? {-} : [join [lsort $clocks] ,]}]"
  foreach field {slack_max_rise slack_max_fall slack_min_rise slack_min_fall arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    append line " $field [get_property $port $field]"
  }
  lappend lines $line
}
set channel [open $::env(PORT_SLACK_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "Port slack: [llength [get_ports *]] ports of the $source in $mode mode at $corner"
