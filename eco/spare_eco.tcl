# Release 1.1 on release 1.0's final database: rpt_valid and reg_ack held low while scan_mode is
# high, from spare gates and new wires only

set timing_corners $::env(ROUTE_CORNERS)
source [file join [file dirname [info script]] .. flow setup.tcl]

set out_dir $::env(R11_LAYOUT_DIR)
set summary [open $out_dir/eco.txt w]

read_db $::env(R11_BASE_DB)
set block [ord::get_db_block]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port timing
# Setup and hold slack of each output's worst path, for every scene, on extracted wires
proc port_slacks {ports} {
  global timing_scenes
  set slacks [dict create]
  foreach {scene label} $timing_scenes {
    foreach port $ports {
      foreach {side check} {max setup min hold} {
        with_output_to_variable path {
          report_checks -path_delay $side -scenes $scene -to [get_ports $port] -format end
        }
        set value "untimed"
        if {[regexp -line {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $path -> slack]} {
          set value $slack
        }
        dict set slacks "$port $label $check" $value
      }
    }
  }
  return $slacks
}

proc extract {name} {
  global platform out_dir timing_scenes
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    stage_fail "extraction failed: $message"
  }
  write_spef $out_dir/$name.spef
  foreach {scene label} $timing_scenes {
    read_spef -corner $scene $out_dir/$name.spef
  }
}

set ports {rpt_valid reg_ack}
extract base
report_slack base
set slacks_before [port_slacks $ports]

# Cells as they stand
# The change may connect pins and nothing else, so every cell's master, place and orientation
# is recorded here and compared at the end.
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $records
}
set cells_before [cell_records]

# Spare groups
# From the placement stage's list. A group can serve an output if its first inverter and its
# NOR2 still hang on the group's tie net alone, with nothing on their outputs.
set spare_list $::env(SPARE_LIST)
if {![file readable $spare_list]} {
  stage_fail "no spare list $spare_list"
}
set channel [open $spare_list]
set groups [dict create]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(spare_\w+_\d+)_(\w+)\s+(\S+)\s+[\d.]+\s+[\d.]+\s+\w+\s*$} $line -> group role master]} {
    stage_fail "unparsed line in $spare_list: $line"
  }
  set inst [$block findInst ${group}_$role]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    stage_fail "spare ${group}_$role ($master) is not in the database"
  }
  dict set groups $group $role $inst
}
close $channel
note "Spare list: [dict size $groups] groups"

proc unused {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free_groups {}
dict for {group cells} $groups {
  if {![dict exists $cells tielo] || ![dict exists $cells inv_1] || ![dict exists $cells nor2]} {
    continue
  }
  set tie_net [[lindex [[dict get $cells tielo] getITerms] 0] getNet]
  foreach iterm [[dict get $cells tielo] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {[unused [dict get $cells inv_1] $tie_net] && [unused [dict get $cells nor2] $tie_net]} {
    lappend free_groups $group
    dict set groups $group tie_net $tie_net
  }
}
note "Groups with a free inverter and NOR2: [llength $free_groups]"

# Output paths
# Each port is driven by an output buffer. The gating goes in front of that buffer, so the path
# runs from the driver of the buffer's input through the spare gates to the buffer.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  stage_fail "[$inst getName] has no input"
}

set paths [dict create]
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    stage_fail "port $port has no driver"
  }
  set buffer [$driver getInst]
  set buffer_input [input_pin $buffer]
  set path_net [$buffer_input getNet]
  set source [$path_net getFirstOutput]
  if {$source eq "NULL"} {
    stage_fail "the input of [$buffer getName] has no driver"
  }
  dict set paths $port [list $buffer $buffer_input $path_net [$source getInst]]
  note "$port: [[$source getInst] getName] -> [$path_net getName] -> [$buffer getName] ([[$buffer getMaster] getName])"
}

# Group choice
# The length that a group adds to a path is the trip from the path's driver to the group and on
# to the output buffer. The two outputs take different groups, in the pairing of least total.
proc detour {group port} {
  global groups paths
  lassign [dict get $paths $port] buffer buffer_input path_net source
  lassign [centre [dict get $groups $group nor2]] x y
  lassign [centre $source] x1 y1
  lassign [centre $buffer] x2 y2
  return [expr {abs($x - $x1) + abs($y - $y1) + abs($x - $x2) + abs($y - $y2)}]
}

proc detour_direct {port} {
  global paths
  lassign [dict get $paths $port] buffer buffer_input path_net source
  lassign [centre $source] x1 y1
  lassign [centre $buffer] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set best ""
foreach first $free_groups {
  foreach second $free_groups {
    if {$first eq $second} {
      continue
    }
    set length [expr {[detour $first rpt_valid] + [detour $second reg_ack]}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $first $second]
    }
  }
}
if {$best eq ""} {
  stage_fail "fewer than two spare groups with a free inverter and NOR2"
}
lassign $best length rpt_group ack_group
set choice [dict create rpt_valid $rpt_group reg_ack $ack_group]
dict for {port group} $choice {
  lassign [centre [dict get $groups $group nor2]] x y
  note [format "%s: group %s at %.1f %.1f um, path %.1f um longer at most" $port $group [microns $x] [microns $y] \
    [microns [expr {[detour $group $port] - [detour_direct $port]}]]]
}

# Connections
# out = NOR2(INV(path), scan_mode) = path AND NOT scan_mode, in front of the output buffer
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set touched [dict create [$scan_mode_net getName] 1]
set used [dict create]

global_route -start_incremental

dict for {port group} $choice {
  lassign [dict get $paths $port] buffer buffer_input path_net source
  set inverter [dict get $groups $group inv_1]
  set gate [dict get $groups $group nor2]
  set tie_net [dict get $groups $group tie_net]
  # Spares are kept dont_touch so that no repair takes them, and stay so once used.
  $inverter setDoNotTouch 0
  $gate setDoNotTouch 0
  $tie_net setDoNotTouch 0
  set inverted [odb::dbNet_create $block eco_${port}_n]
  set gated [odb::dbNet_create $block eco_${port}_gated]

  foreach iterm [$inverter getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $path_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $inverted
    }
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 2} {
    stage_fail "[$gate getName] has [llength $inputs] inputs"
  }
  lassign $inputs input_a input_b
  $input_a disconnect
  $input_a connect $inverted
  $input_b disconnect
  $input_b connect $scan_mode_net
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $gated
    }
  }
  $buffer_input disconnect
  $buffer_input connect $gated
  $inverter setDoNotTouch 1
  $gate setDoNotTouch 1
  $tie_net setDoNotTouch 1

  foreach net [list $path_net $tie_net $inverted $gated] {
    dict set touched [$net getName] 1
  }
  dict set used $group [list [$inverter getName] [$gate getName]]
}

# Wires of the nets whose pins changed
dict for {name flag} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set start [clock seconds]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
note "Detailed route: [expr {[clock seconds] - $start}] s"

# Cells unchanged
set cells_after [cell_records]
set changed {}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record} {
    lappend changed $name
  }
}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  stage_fail "[llength $changed] cells were added, removed, resized or moved: [lrange $changed 0 9]"
}

# Router's checks
drt::check_drc -output_file $out_dir/drc.rpt
set violations [report_entries $out_dir/drc.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {![string is integer -strict $antennas]} {
  stage_fail "the antenna check gave no count"
}
note "Router's check: $violations violations, antennas: $antennas violations"

# Results
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set physical_only [list TAPCELL_ASAP7_75t_R {*}$::env(FILL_CELLS)]
write_verilog -remove_cells $physical_only $out_dir/$design.v

extract $design
report_slack eco
set slacks_after [port_slacks $ports]

# Changes
set listing [open $out_dir/eco_changes.txt w]
puts $listing "# Spare gates used, by output"
dict for {group cells} $used {
  set port [lindex [dict keys [dict filter $choice value $group]] 0]
  foreach name $cells {
    puts $listing [format "used     %-24s %-22s %s" $name [[[$block findInst $name] getMaster] getName] $port]
  }
}
puts $listing "# Spare gates left"
dict for {group cells} $groups {
  dict for {role inst} $cells {
    if {$role in {tielo tie_net}} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $used $group] || $name ni [dict get $used $group]} {
      puts $listing [format "left     %-24s %s" $name [[$inst getMaster] getName]]
    }
  }
}
puts $listing "# Nets whose pins changed, routed again"
foreach name [lsort [dict keys $touched]] {
  puts $listing "rerouted $name"
}
close $listing

note [format "%-9s %-9s %-5s %9s %9s" port scene check before after]
dict for {key before} $slacks_before {
  lassign $key port scene corner check
  note [format "%-9s %-9s %-5s %9s %9s" $port "$scene $corner" $check $before [dict get $slacks_after $key]]
}
close $summary

if {$violations > 0 || $antennas > 0} {
  stage_fail "$violations routing and $antennas antenna violations after the ECO, see $out_dir/drc.rpt"
}
