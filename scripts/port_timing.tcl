# Timing at the ports of the routed block in one mode at one corner, beside its Liberty model

set corner $::env(PORT_TIMING_CORNER)
set mode $::env(PORT_TIMING_MODE)
set timing_corners [list $corner]
source flow/setup.tcl

set out_file $::env(PORT_TIMING_OUT)
read_db $::env(FINAL_DIR)/$design.odb
read_spef $::env(FINAL_DIR)/$design.spef

# Constraints
# The model is written from the mode's constraints without port drivers and with no clock
# uncertainty, which it leaves to the chip. The block is timed here under the same terms.
set sdc $::env(PORT_TIMING_SDC)
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set lines [list \
  "# Port timing of $design in $mode mode at $corner, from the final database and SPEF with $sdc," \
  "# clock uncertainty set to 0. Times in ps from the clock edge at the clock port, loads in fF." \
  "corner $corner" \
  "mode $mode"]

# Clocks: period, earliest and latest arrival at the register and SRAM clock pins, least period
# and the pulse width that the clock port must give
with_output_to_variable min_periods { report_clock_min_period }
with_output_to_variable pulse_report {
  report_check_types -min_pulse_width -max_count 1000000 -format end -digits 3 -no_line_splits
}
set pulse_rows {}
foreach line [split $pulse_report \n] {
  if {[regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin level required actual slack]} {
    lappend pulse_rows [list $pin $level $slack]
  }
}
if {$pulse_rows eq {}} {
  stage_fail "no pulse width check found in the timing report"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  lappend lines "clock $name period $period port [join $sources ,]"

  set sinks [all_registers -clock $name -clock_pins]
  if {$sinks eq {}} {
    stage_fail "clock $name reaches no register"
  }
  # Falling arrivals count from the falling edge at the port, half a period in, since every clock
  # keeps the default waveform.
  set latency {}
  foreach field {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
    set values [lmap pin $sinks {get_property $pin $field}]
    set values [lsearch -all -inline -not -exact $values ""]
    if {$values eq {}} {
      stage_fail "no $field at the clock pins of $name"
    }
    set pick [expr {[string match *_min_* $field] ? "min" : "max"}]
    set edge_time [expr {[string match *_fall $field] ? $period / 2.0 : 0.0}]
    lappend latency $field [expr {[tcl::mathfunc::$pick {*}$values] - $edge_time}]
  }
  lappend lines "latency $name $latency"

  if {![regexp -line "^$name period_min = (\[0-9.\]+)" $min_periods -> min_period]} {
    stage_fail "no least period for $name in the timing report"
  }
  lappend lines "min_period $name $min_period"

  # The port must give each level the worst pin's required width plus what the tree takes off it,
  # which is half the period less that pin's slack at a 50% duty cycle.
  set sink_names [dict create]
  foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
  }
  set widths {}
  foreach level {high low} {
    set worst ""
    foreach row $pulse_rows {
      lassign $row pin row_level slack
      if {$row_level eq $level && [dict exists $sink_names $pin] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      stage_fail "no $level pulse width check at the clock pins of $name"
    }
    lappend widths $level [expr {$period / 2.0 - $worst}]
  }
  lappend lines "pulse_width $name $widths"
}

# Arrival, required time and slew of every port, and the external load of each output
set fields {}
foreach side {max min} {
  foreach quantity {arrival required slew} {
    foreach edge {rise fall} {
      lappend fields ${quantity}_${side}_$edge
    }
  }
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set clocks [lmap clock [get_property $port clock_domains] {get_full_name $clock}]
  set line "port [get_full_name $port] $direction clocks [expr {$clocks eq {} ? {-} : [join [lsort $clocks] ,]}]"
  foreach field $fields {
    append line " $field [get_property $port $field]"
  }
  if {$direction eq "output"} {
    append line " load [get_property [get_property $port net] pin_capacitance]"
  }
  lappend lines $line
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "Port timing: [llength [get_ports *]] ports in $mode mode at $corner in $out_file"
