set timing_corners $::env(ROUTE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(ECO_DIR)
set summary [open $out_dir/eco.txt w]

read_db $::env(ROUTE_DIR)/$design.odb
set block [ord::get_db_block]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_dont_use $::env(ROUTE_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Slew margin
# Our extraction reads slews a few picoseconds under sign-off's. Where ECO_MAX_TRANSITION is set,
# every pin of both modes is held to that tighter limit (ps), so that the ECO mends a pin that
# sign-off would find just over the library's limit.
if {$::env(ECO_MAX_TRANSITION) ne ""} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  }
  set_mode func
  note "Slew limit in the ECO: $::env(ECO_MAX_TRANSITION) ps on every pin"
}

# Nets held constant
# Our timer gives a net that case analysis holds constant next to no slew, where sign-off reads
# its real slew (R12: 323.2 ps at _051222_/B, behind the inverted scan_mode). With
# ECO_MAX_TRANSITION set, the limits are checked and mended with every case analysis of both
# modes lifted, and then set again as each mode's constraints gave it.
set case_lines [dict create]
if {$::env(ECO_MAX_TRANSITION) ne ""} {
  foreach mode {func shift} {
    set_mode $mode
    write_sdc $out_dir/case_$mode.sdc
    set handle [open $out_dir/case_$mode.sdc]
    dict set case_lines $mode [lsearch -all -inline [split [read $handle] \n] "set_case_analysis *"]
    close $handle
  }
  set_mode func
  note "Case analysis lifted for the limits: [join [concat {*}[dict values $case_lines]] {; }]"
}

proc lift_case_analysis {lifted} {
  global case_lines
  if {[dict size $case_lines] == 0} {
    return
  }
  dict for {mode lines} $case_lines {
    set_mode $mode
    foreach line $lines {
      if {![regexp {^set_case_analysis \S+ (.+)$} $line -> objects]} {
        stage_fail "unreadable case analysis: $line"
      }
      if {$lifted} {
        eval unset_case_analysis $objects
      } else {
        eval $line
      }
    }
  }
  set_mode func
}

proc repair_limits {} {
  lift_case_analysis 1
  repair_design
  lift_case_analysis 0
}

# Extracted parasitics
# Each scene reads the SPEF under its own name, so that no scene keeps the parasitics of another.
proc time_extracted {} {
  global platform out_dir design timing_scenes
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    stage_fail "extraction failed: $message"
  }
  write_spef $out_dir/$design.spef
  foreach {scene label} $timing_scenes {
    read_spef -corner $scene $out_dir/$design.spef
  }
}

# Worst setup and hold slack of every scene, keyed by scene label and check
proc worst_slacks {} {
  global timing_scenes
  set worst [dict create]
  foreach {scene label} $timing_scenes {
    foreach {side check} {max setup min hold} {
      with_output_to_variable paths {
        report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
      }
      set value ""
      foreach {line slack} [regexp -all -inline -line {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $paths] {
        if {$value eq "" || $slack < $value} {
          set value $slack
        }
      }
      if {$value eq ""} {
        stage_fail "no $check slack found at $label"
      }
      dict set worst "$label $check" $value
    }
  }
  return $worst
}

# Scenes and checks under their margin
proc misses {worst} {
  set found {}
  dict for {key slack} $worst {
    set check [lindex $key end]
    if {$slack < $::env([string toupper ECO_${check}_MARGIN])} {
      lappend found $key
    }
  }
  return $found
}

# Slew, capacitance and fanout violations over all scenes
# Every line of the report must be a heading or a violation, so that a changed report format
# stops the stage rather than counting nothing.
proc limit_violations {} {
  global timing_scenes
  lift_case_analysis 1
  set count 0
  foreach {scene label} $timing_scenes {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
    }
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [regexp {^max (slew|capacitance|fanout)$} $line] || [regexp {^Pin\s+Limit\s} $line]
          || [regexp {^-+$} $line]} {
        continue
      }
      if {[regexp {\(VIOLATED\)$} $line]} {
        incr count
        continue
      }
      stage_fail "unexpected line in the limit report of $label: $line"
    }
  }
  lift_case_analysis 0
  return $count
}

# Cells and nets as they stand, for the list of changes
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $records
}

proc net_records {} {
  set records [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend shapes [$wire getOpcode $i]:[$wire getData $i]
      }
    }
    dict set records [$net getName] [list [lsort $pins] [join $shapes ,]]
  }
  return $records
}

# Router's checks
proc routing_checks {} {
  global out_dir
  drt::check_drc -output_file $out_dir/drc.rpt
  set violations [report_entries $out_dir/drc.rpt]
  set antennas [check_antennas -report_file $out_dir/antenna.rpt]
  if {![string is integer -strict $antennas]} {
    stage_fail "the antenna check gave no count"
  }
  note "Router's check: $violations violations, antennas: $antennas violations"
  return [list $violations $antennas]
}

proc slack_table {before after} {
  note [format "%-10s %-6s %9s %9s" scene check before after]
  dict for {key slack} $before {
    note [format "%-10s %-6s %9.1f %9.1f" [lrange $key 0 end-1] [lindex $key end] $slack [dict get $after $key]]
  }
}

# Routed timing
time_extracted
report_slack routed
set before [worst_slacks]
set limits_before [limit_violations]
set missed [misses $before]
note "Margins: setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps"
note "Under margin: [expr {[llength $missed] ? [join $missed {, }] : {none}}]"
note "Slew, capacitance and fanout violations: $limits_before"

# Nothing to mend
# The routed database goes through as a copy of the file, with a new date, so that make sees the
# stage as done.
if {[llength $missed] == 0 && $limits_before == 0} {
  note "ECO: nothing was changed, every scene meets its margins and no limit is broken"
  slack_table $before $before
  lassign [routing_checks] violations antennas
  if {$violations > 0 || $antennas > 0} {
    stage_fail "$violations routing and $antennas antenna violations on the routed database"
  }
  foreach suffix {odb def} {
    file copy -force $::env(ROUTE_DIR)/$design.$suffix $out_dir/$design.$suffix
    file mtime $out_dir/$design.$suffix [clock seconds]
  }
  close $summary
  exit
}

set cells_before [cell_records]
set nets_before [net_records]

# Clock network held
# The repairs must leave the tree, its sinks and its wires as built, so every net of the clock
# network in either mode and every cell on such a net is marked dont_touch for the repair, and
# those cells are locked in place. The hold repair shifts neighbours to make room for its
# buffers, dont_touch or not, and a moved sink would take its leaf net with it. The marks that
# this stage adds come off again once the repair is done.
set clock_nets {}
foreach mode {func shift} {
  set_mode $mode
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [sta::is_clock [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]} {
      lappend clock_nets $net
    }
  }
}
set_mode func
set clock_nets [lsort -unique $clock_nets]
set held {}
set pinned {}
foreach net $clock_nets {
  foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend pinned $inst
    }
  }
}
note "Clock network held: [llength $clock_nets] nets"

# Repair
set start [clock seconds]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -start_incremental
if {$limits_before > 0} {
  repair_limits
}
if {[lsearch -glob $missed "* setup"] >= 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[lsearch -glob $missed "* hold"] >= 0} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)

  # Hold buffers on long nets can break a slew or load limit of their own.
  repair_limits
}

foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Hold leftovers
# The hold repair can leave a few ends short of the margin. Each of them gets a delay cell right
# in front of its pin, for at most three rounds.
proc hold_leftovers {} {
  global timing_scenes
  set ends [dict create]
  foreach {scene label} $timing_scenes {
    with_output_to_variable paths {
      report_checks -path_delay min -scenes $scene -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 10000 -endpoint_path_count 1 -format end
    }
    foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(.*\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $paths] {
      if {$slack >= $::env(ECO_HOLD_MARGIN)} {
        continue
      }
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  return $ends
}

set delay_cells 0
set port_ends [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set inserted 0
  dict for {pin slack} [hold_leftovers] {
    if {[get_pins -quiet $pin] eq ""} {
      dict set port_ends $pin $slack
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [get_pins $pin] \
      -buffer_name eco_hold -net_name eco_hold
    incr inserted
  }
  incr delay_cells $inserted
  if {$inserted == 0} {
    break
  }
}
note "Hold leftovers: $delay_cells delay cells in front of ends short of the margin"
dict for {port slack} $port_ends {
  note "Hold leftover at port $port ($slack ps) takes no delay cell"
}

# Legalization
# Only new and resized cells may move, so every other cell is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out_dir/check_placement.txt
if {[file exists $out_dir/check_placement.txt] && [file size $out_dir/check_placement.txt] > 0} {
  stage_fail "placement is not legal after the ECO, see $out_dir/check_placement.txt"
}

# Changes
set cells_after [cell_records]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $record 0]} {
    lappend resized $name
  }
  if {[lrange $old 1 end] ne [lrange $record 1 end]} {
    lappend moved $name
  }
}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# Wires of the touched nets
# A net whose pins changed, or that reaches a resized or moved cell, loses its wire and is
# routed again.
set changed_cells [dict create]
foreach name [concat $added $resized $moved] {
  dict set changed_cells $name 1
}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [concat [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]]
  set hit [expr {![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne $pins}]
  if {!$hit} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set touched $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
set repair_seconds [expr {[clock seconds] - $start}]

# Detailed route
# A pin without an access point (DRT-1231) can stop the router on nets that the ECO did not
# touch. Their wires are then removed too and the route runs once more.
proc route_detail {} {
  global out_dir
  detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
}
set start [clock seconds]
if {[catch route_detail message]} {
  if {![string match *DRT-1231* $message]} {
    stage_fail "detailed route stopped: $message"
  }
  set stuck {}
  foreach word [regexp -all -inline {[^\s,;:']+} $message] {
    set pin [get_pins -quiet [string trimright $word .]]
    if {$pin ne ""} {
      lappend stuck [get_full_name [get_nets -of_objects $pin]]
    }
  }
  if {[llength $stuck] == 0} {
    stage_fail "detailed route stopped on a pin without access, and no net could be found: $message"
  }
  foreach name [lsort -unique $stuck] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "Pins without access on [llength [lsort -unique $stuck]] nets, whose wires go too"
  if {[catch route_detail message]} {
    stage_fail "detailed route stopped again: $message"
  }
}
set route_seconds [expr {[clock seconds] - $start}]
note "Times: repair and incremental global route $repair_seconds s, detailed route $route_seconds s"
lassign [routing_checks] violations antennas

# Results
# As in the route stage, the database and DEF are written before extraction.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

time_extracted
report_slack eco
set after [worst_slacks]
set limits_after [limit_violations]
set nets_after [net_records]

# Nets whose wires changed, those that the ECO touched and the neighbours that the router moved
set rerouted {}
set neighbours {}
set clock_rerouted {}
set clock_names [dict create]
foreach net $clock_nets {
  dict set clock_names [$net getName] 1
}
dict for {name record} $nets_after {
  if {[dict exists $nets_before $name] && [lindex [dict get $nets_before $name] 1] eq [lindex $record 1]} {
    continue
  }
  if {[dict exists $touched $name]} {
    lappend rerouted $name
  } else {
    lappend neighbours $name
  }
  if {[dict exists $clock_names $name]} {
    lappend clock_rerouted $name
  }
}

set listing [open $out_dir/eco_changes.txt w]
foreach name $added {
  lassign [dict get $cells_after $name] master x y
  puts $listing [format "added    %s %s at %.3f %.3f" $name $master [microns $x] [microns $y]]
}
foreach name $removed {
  puts $listing "removed  $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $resized {
  puts $listing "resized  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved {
  lassign [dict get $cells_before $name] master x0 y0 orient0
  lassign [dict get $cells_after $name] master x1 y1 orient1
  puts $listing [format "moved    %s %.3f %.3f %s -> %.3f %.3f %s" $name [microns $x0] [microns $y0] $orient0 \
    [microns $x1] [microns $y1] $orient1]
}
foreach name $rerouted {
  puts $listing "rerouted $name"
}
foreach name $neighbours {
  puts $listing "moved by the router $name[expr {[dict exists $clock_names $name] ? { (clock)} : {}}]"
}
close $listing

note [format "ECO: %d cells added (%d delay cells for leftovers), %d removed, %d resized, %d moved" \
  [llength $added] $delay_cells [llength $removed] [llength $resized] [llength $moved]]
note [format "ECO: %d nets routed again and %d more whose wires the router moved, %d clock nets among them" \
  [llength $rerouted] [llength $neighbours] [llength $clock_rerouted]]
note "Slew, capacitance and fanout violations after the ECO: $limits_after"
slack_table $before $after
set left [misses $after]
if {[llength $left] > 0} {
  note "Still under margin after the ECO: [join $left {, }]"
}
close $summary

if {$violations > 0 || $antennas > 0} {
  stage_fail "$violations routing and $antennas antenna violations after the ECO, see $out_dir/drc.rpt"
}
