source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(PLACE_DIR)
set summary [open $out_dir/place.txt w]

read_db $::env(FLOORPLAN_DIR)/$design.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Fences
if {$::env(PLACE_FENCES) ne ""} {
  source [file join [file dirname [info script]] fences.tcl]
}

# First placement, for the scan order only
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Timing-driven placement
# From fenced places it goes on incrementally without the fences, which thus only guide it. Held
# in them, the logic between two units must stand outside both fences, and its paths zigzag across
# them (101 ps short at placement on the derivative's first netlist).
if {$::env(PLACE_FENCES) ne ""} {
  lift_fences
  global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# Port buffers
# After placement, since timing-driven placement drops buffers that it did not make.
buffer_ports

# buffer_ports leaves out a port that one buffer already serves, wherever that buffer stands: the
# buffers that timing-driven placement puts on long input nets, and the scan_out buffers, which it
# moves towards their chains. It also leaves out inputs under case analysis, such as scan_mode,
# whose net runs to the clk_reg root mux and the scan_out gates. Every port whose net reaches a
# cell more than PORT_BUFFER_REACH from its pin gets a buffer at the pin, and the net between them
# is kept from the repairs.
proc pin_distance {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest ""
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$farthest eq "" || $distance > $farthest} {
      set farthest $distance
    }
  }
  return [list $farthest $pin_x $pin_y]
}

# Nearest point to a pin where a cell can stand: inside the core and off the SRAM keep-outs, so a
# pin over an SRAM is measured from the edge of its keep-out
proc free_point {pin_x pin_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [dbu 1])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [dbu 0.27])}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - [dbu 1] : [$box xMax]}]
    }
  }
  return [list $x $y]
}

proc far_from_pin {bterm} {
  lassign [pin_distance $bterm] distance pin_x pin_y
  lassign [free_point $pin_x $pin_y] x y
  return [expr {$distance > abs($x - $pin_x) + abs($y - $pin_y) + [dbu $::env(PORT_BUFFER_REACH)]}]
}

if {$::env(PORT_BUFFER_REACH) ne ""} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {![far_from_pin $bterm]} {
      continue
    }
    lassign [pin_distance $bterm] distance pin_x pin_y
    lassign [free_point $pin_x $pin_y] x y
    set tag [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[$bterm getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name pin_buffer_$tag -net_name pin_net_$tag
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    note [format "Pin buffer for %-16s %6.1f um from its farthest cell" $name [microns $distance]]
    incr port_buffers
  }
  note "Pin buffers: $port_buffers ports reached a cell over more than $::env(PORT_BUFFER_REACH) um"
}

# Spare cells
source [file join [file dirname [info script]] spares.tcl]

# Repair
# scan_en is held at 0 by case analysis in the functional mode, so it needs -case_ports to
# get a buffer tree of its own.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name $out_dir/check_placement.txt
if {[file exists $out_dir/check_placement.txt] && [file size $out_dir/check_placement.txt] > 0} {
  stage_fail "placement is not legal, see $out_dir/check_placement.txt"
}
settle_spares

# Checks
check_macros
check_supplies 0
if {$::env(PORT_BUFFER_REACH) ne ""} {
  set far {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports && [$bterm getNet] ne "NULL"
        && [far_from_pin $bterm]} {
      lappend far [$bterm getName]
    }
  }
  if {[llength $far] > 0} {
    stage_fail "[llength $far] ports reach a cell over more than $::env(PORT_BUFFER_REACH) um: [lrange $far 0 9]"
  }
  note "Ports: every port but the clocks reaches only cells within $::env(PORT_BUFFER_REACH) um of its pin, or of the keep-out edge under it"
}
if {$::env(PLACE_FENCES) ne ""} {
  report_region_flops
}
estimate_parasitics -placement
check_constraints $out_dir/check_setup.txt

# scan_en tree
set queue [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set widest 0
set enables 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      incr tree_cells
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
}
set scan_pins [llength [get_pins -hier */SE]]
if {$enables != $scan_pins} {
  stage_fail "scan_en reaches $enables of $scan_pins SE pins through its buffer tree"
}
note "scan_en: $tree_cells buffers reach all $enables SE pins, at most $widest loads a net"

# Timing at the slow corner
set timing $out_dir/timing.txt
with_output_to_variable text {
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 10 -format summary
  report_checks -path_delay max -from [get_clocks clk_smp] -to [get_clocks clk_smp] -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
set report [open $timing w]
puts $report $text
close $report
puts $text
note "WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

# Results
close $summary
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Tap cells have no function, so the netlist for equivalence leaves them out
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/$design.v

# Congestion estimate
# A global route of the placed design, after the results are written, for its report in the log.
global_route -verbose -allow_congestion -congestion_report_file $out_dir/congestion.rpt
