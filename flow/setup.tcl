# Libraries and shared procedures for every layout stage

set design conchos_pcd
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Timing corners
# The slow corner alone, unless the stage sets timing_corners before it sources this file.
# The SRAMs have one view, which serves every corner. We name the library releases that
# sign-off reads, since the FF corner ships a second RVT SIMPLE file of the same name.
if {![info exists timing_corners]} {
  set timing_corners [list $::env(CORNER)]
}

# The FF RVT SIMPLE library splits the XOR and XNOR arcs by unateness, which the first corner's
# cells lack, so with several corners those FF arcs are dropped with STA-1122. Sign-off reads
# one corner at a time and keeps them.
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  suppress_message STA 1122
}
foreach corner $timing_corners {
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  set corner_libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_{211120,220122,220123}.lib*]] {
      lappend corner_libraries($corner) $lib
    }
  }
  foreach macro $::env(SRAM_MACROS) {
    lappend corner_libraries($corner) $platform/lib/NLDM/$macro.lib
  }
  foreach lib $corner_libraries($corner) {
    read_liberty {*}$scope $lib
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Lines for the stage's summary file as well as the log
proc note {text} {
  global summary
  puts $text
  if {[info exists summary]} {
    puts $summary $text
  }
}

proc stage_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Scan twins
# The kit's plain flops store the inverse of D on QN, and SDFH does the same for D or SI, so
# a swap keeps CLK, D and QN as they are. DFFHQx4 (with Q) has no twin and must not appear.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_register {master} {
  set name [$master getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]
                || [string match DHL* $name] || [string match DLL* $name]}]
}

# Constraints
# Every command of the SDC must read cleanly. A warning here is nearly always a name that
# matches nothing, which would leave its paths untimed without a word.
proc read_constraints {sdc} {
  if {![file readable $sdc]} {
    stage_fail "constraints $sdc not found"
  }
  with_output_to_variable log { read_sdc $sdc }
  puts -nonewline $log
  set problems [regexp -all -line {^.*(WARNING|ERROR).*$} $log]
  if {$problems > 0} {
    stage_fail "$sdc does not read cleanly ($problems messages)"
  }
}

# An endpoint that check_setup calls unconstrained still counts as timed when report_checks
# finds a bounded path to it, as for the reset ports' set_max_delay to their synchronizers.
proc check_constraints {report} {
  with_output_to_variable log {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  set out [open $report w]
  puts $out $log
  set gaps 0
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
      set section $what
      if {![string match "unconstrained endpoint*" $what]} {
        puts "check_setup: $line"
        incr gaps
      }
    } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      with_output_to_variable paths { report_checks -to $object -path_delay max -format end }
      if {$object eq "" || ![regexp -line {\((MET|VIOLATED)\)\s*$} $paths]} {
        puts "check_setup: unconstrained endpoint $name"
        puts $out "unconstrained, no bounded path: $name"
        incr gaps
      } else {
        puts $out "bounded by an exception: $name"
      }
    } elseif {[string trim $line] ne ""} {
      set section ""
    }
  }
  close $out
  if {$gaps > 0} {
    stage_fail "$gaps gaps in the constraints, see $report"
  }
  puts "Constraints: every endpoint is timed"
}

# Macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != $::env(SRAM_COUNT)} {
    stage_fail "expected $::env(SRAM_COUNT) SRAM macros, found [llength $macros]"
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name stands at [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      puts "macro $name is off the site grid"
      incr faults
    }
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
      puts "macro $name is flush with neither long edge"
      incr faults
    }
    foreach other $macros {
      if {$other == $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_fail "$faults macro placement faults"
  }
  puts "Macros: $::env(SRAM_COUNT) placed, fixed, inside the core, on the site grid, without overlap"
}

# Supply connections
proc check_supplies {floorplanning} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_fail "$open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "Supplies: every supply pin is on VDD or VSS, and both grids are connected"
}

# Both modes at every corner
# The functional mode keeps the corners' own scenes, and scan shift gets one more for each
# corner. Only shift mode puts the clk_reg and clk_smp flops on one clock, so a repair in one
# session sees the hold paths between the two trees and keeps the buffers that they need.
proc read_modes {function_sdc shift_sdc} {
  global timing_corners corner_libraries timing_scenes
  set ::clock_tree_built 1
  set_mode func
  read_constraints $function_sdc
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
  }
  read_constraints $shift_sdc
  set_propagated_clock [all_clocks]
  set_mode func
  set timing_scenes {}
  foreach corner $timing_corners {
    lappend timing_scenes $corner "func $corner" shift_$corner "shift $corner"
  }
}

# Slack at each corner, or each scene once read_modes has set them, for the log and the stage
# summary
proc report_slack {step} {
  global out_dir timing_corners timing_scenes
  set text ""
  set scenes [expr {[info exists timing_scenes] ? $timing_scenes
                    : [concat {*}[lmap corner $timing_corners {list $corner $corner}]]}]
  foreach {corner label} $scenes {
    foreach {side check} {max setup min hold} {
      with_output_to_variable paths {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end
      }
      set worst ""
      foreach line [split $paths \n] {
        if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        stage_fail "no $check slack found at $label after $step"
      }
      append text [format "%-14s %-8s %-5s worst %8.1f ps\n" $step $label $check $worst]
    }
  }
  with_output_to_variable totals {
    report_tns
    report_tns -min
  }
  note [string trimright $text]
  note "$step totals: [join [split [string trim $totals] \n] {, }]"
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set report [open $out_dir/timing_$step.txt w]
  puts $report $paths
  close $report
}

# Entries of a marker report from the router or its checker
# The global router writes no congestion report when no edge is crowded, so it may pass
# absent_count; a missing DRC report is a failed check.
proc report_entries {report {absent_count ""}} {
  if {![file exists $report]} {
    if {$absent_count eq ""} {
      stage_fail "report $report was not written"
    }
    return $absent_count
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^violation type:} $text]
}

# Routes over the SRAM columns
# From the global route's guides: for each SRAM column, the nets whose guides lie over it on
# each upper layer, and how many of them join pins on both sides, which therefore cross it.
proc report_sram_crossings {report} {
  set block [ord::get_db_block]
  set layers {M5 M6 M7}
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend columns "[$box xMin] [$box xMax]" [$inst getName]
    }
  }
  set counts [dict create]
  set guided 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr guided
    set pin_x [lmap iterm [$net getITerms] {lindex [$iterm getAvgXY] 1}]
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend pin_x $x
    }
    dict for {span names} $columns {
      lassign $span x0 x1
      set over {}
      foreach guide $guides {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$layer in $layers && [$box xMax] > $x0 && [$box xMin] < $x1 && $layer ni $over} {
          lappend over $layer
        }
      }
      foreach layer $over {
        dict incr counts "$span $layer"
      }
      if {[llength $over] > 0 && [llength $pin_x] > 0
          && [tcl::mathfunc::min {*}$pin_x] < $x0 && [tcl::mathfunc::max {*}$pin_x] > $x1} {
        dict incr counts "$span crossing"
      }
    }
  }
  if {$guided == 0} {
    stage_fail "no global route guides to count crossings over the SRAM columns"
  }
  set channel [open $report w]
  puts $channel [format "%-17s %-6s %6s %6s %6s %9s  %s" "column x (um)" width M5 M6 M7 crossing SRAMs]
  foreach span [lsort -command {apply {{a b} {expr {[lindex $a 0] - [lindex $b 0]}}}} [dict keys $columns]] {
    lassign $span x0 x1
    set row [format "%7.2f - %7.2f %6.2f" [microns $x0] [microns $x1] [microns [expr {$x1 - $x0}]]]
    foreach key [concat $layers crossing] {
      set value [expr {[dict exists $counts "$span $key"] ? [dict get $counts "$span $key"] : 0}]
      append row [format " %6d" $value]
    }
    append row "     [join [lmap name [dict get $columns $span] {regsub {\.u_ram$} $name {}}] {, }]"
    puts $channel $row
  }
  close $channel
  note "Nets over and across the SRAM columns: $report"
}
