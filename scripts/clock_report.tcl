# Insertion delay and skew of the clk_smp trunk by region, in one mode, at SS and FF

set platform $::env(PLATFORM_DIR)
set layout $::env(CLOCK_REPORT_DEF)
set report_file $::env(CLOCK_REPORT_OUT)
set max_insertion [expr {[info exists ::env(CLOCK_REPORT_MAX_INSERTION)] ? $::env(CLOCK_REPORT_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_REPORT_MAX_SKEW)] ? $::env(CLOCK_REPORT_MAX_SKEW) : 80.0}]
set mode $::env(CLOCK_REPORT_MODE)
set corners {SS FF}

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "clock report: $text"
}

proc give_up {text} {
  puts "CLOCK REPORT FAIL: $text"
  exit 1
}

# Libraries, one scene for each corner
# One mode a session, because a second mode in the same session gave clock arrivals far off
# those of a session of its own.
if {![info exists ::env(SRAM_MACROS)] || [llength $::env(SRAM_MACROS)] == 0} {
  give_up "no SRAM macros named in SRAM_MACROS"
}
set sram_macros $::env(SRAM_MACROS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform/lef/$macro.lef
}

set libraries [dict create SS {} FF {}]
foreach vt {RVT LVT SLVT} {
  foreach slow [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    dict lappend libraries SS $slow
    dict lappend libraries FF [string map {_SS_ _FF_} $slow]
  }
}
foreach corner $corners {
  foreach macro $sram_macros {
    dict lappend libraries $corner $platform/lib/NLDM/$macro.lib
  }
}
foreach file [lsort -unique [concat {*}[dict values $libraries]]] {
  if {![file readable $file]} {
    give_up "no Liberty file $file"
  }
  read_liberty $file
}

if {![file readable $layout]} {
  give_up "no layout $layout"
}
read_def $layout

# Parasitics
# From each corner's SPEF where one is given, else estimated from the placement as the flow does.
set spef_given 0
foreach corner $corners {
  if {[info exists ::env(CLOCK_REPORT_SPEF_$corner)] && $::env(CLOCK_REPORT_SPEF_$corner) ne ""} {
    incr spef_given
  }
}
if {$spef_given != 0 && $spef_given != [llength $corners]} {
  give_up "a SPEF is given for some corners only"
}
if {$mode ni {func shift}} {
  give_up "unknown mode $mode"
}
read_sdc constraints/$mode.sdc
foreach corner $corners {
  set scene_options [list -liberty [dict get $libraries $corner]]
  if {$spef_given} {
    set spef $::env(CLOCK_REPORT_SPEF_$corner)
    if {![file readable $spef]} {
      give_up "no SPEF $spef"
    }
    read_spef -name $corner $spef
    lappend scene_options -spef $corner
  }
  define_scene $corner {*}$scene_options
}
set_propagated_clock [all_clocks]
if {$spef_given} {
  set parasitics "SPEF ([join [lmap corner $corners {set ::env(CLOCK_REPORT_SPEF_$corner)}] {, }])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Clock network
# A walk from a port through every cell that passes the clock on. Nodes are the driver pins
# where paths part, and sinks are the register and SRAM clock pins.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no net on port $port"
  }
  return [get_nets [[$bterm getNet] getName]]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# children: node -> list of {kind name}; parent: sink or node -> node; owner: pin -> clock
proc walk {node net clock} {
  global sinks children parent owner
  foreach load [net_loads $net] {
    set name [get_full_name $load]
    if {[dict exists $sinks $name]} {
      dict lappend children $node [list sink $name]
      dict set parent $name $node
      dict set owner $name $clock
      continue
    }
    set cell [get_cells -of_objects $load]
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set out_name [get_full_name $out]
      if {[dict exists $parent $out_name]} {
        continue
      }
      set out_net [get_nets -quiet -of_objects $out]
      if {$out_net eq ""} {
        continue
      }
      dict lappend children $node [list node $out_name]
      dict set parent $out_name $node
      dict set owner $out_name $clock
      walk $out_name $out_net $clock
    }
  }
}

# The root mux of a trunk: the first cell with more than one input behind the clock port
proc root_mux {port} {
  set net [port_net $port]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $loads]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] > 1} {
      return [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return ""
}

set smp_root [root_mux clk_smp]
set reg_root [root_mux clk_reg]
if {$smp_root eq "" || $reg_root eq ""} {
  give_up "no root mux found behind clk_smp or clk_reg"
}

# Arrival of the clock's rising edge at a pin, early and late, in ps
proc arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      if {$rise_early ne "---"} {
        return [list $rise_early $rise_late]
      }
      if {$fall_early ne "---"} {
        return [list $fall_early $fall_late]
      }
    }
  }
  return ""
}

# Region of every sink: the gate above it, ungated on the clk_smp trunk, or the clk_reg trunk
proc ancestors {name} {
  global parent
  set found {}
  while {[dict exists $parent $name]} {
    set name [dict get $parent $name]
    lappend found $name
  }
  return $found
}

proc region_of {sink} {
  global smp_root reg_root
  set region ""
  set trunk ""
  foreach node [ancestors $sink] {
    if {$region eq "" && [regexp {u_gate_([a-z]+)\.[^/]*/GCLK$} $node -> gate]} {
      set region $gate
    }
    if {$node eq $smp_root} {
      set trunk smp
    } elseif {$node eq $reg_root} {
      set trunk reg
    }
  }
  if {$trunk eq "smp"} {
    return [expr {$region eq "" ? "ungated" : $region}]
  }
  if {$trunk eq "reg"} {
    return clk_reg
  }
  return ""
}

# Worst skew among the chosen sinks below a node, with the pessimism of the shared path up to
# the node where two paths part taken off. Returns {latest earliest skew}.
proc subtree {node chosen times} {
  global children
  set stats {}
  set skew ""
  foreach child [dict get $children $node] {
    lassign $child kind name
    if {$kind eq "sink"} {
      if {[dict exists $chosen $name]} {
        lassign [dict get $times $name] early late
        lappend stats [list $late $early]
      }
    } elseif {[dict exists $children $name]} {
      lassign [subtree $name $chosen $times] late early below
      if {$late ne ""} {
        lappend stats [list $late $early]
        if {$below ne "" && ($skew eq "" || $below > $skew)} {
          set skew $below
        }
      }
    }
  }
  if {[llength $stats] == 0} {
    return {"" "" ""}
  }
  set latest [tcl::mathfunc::max {*}[lmap s $stats {lindex $s 0}]]
  set earliest [tcl::mathfunc::min {*}[lmap s $stats {lindex $s 1}]]
  if {[llength $stats] > 1} {
    set common 0.0
    if {[dict exists $times $node]} {
      lassign [dict get $times $node] node_early node_late
      set common [expr {$node_late - $node_early}]
    }
    for {set i 0} {$i < [llength $stats]} {incr i} {
      for {set j 0} {$j < [llength $stats]} {incr j} {
        if {$i == $j} {
          continue
        }
        set pair [expr {[lindex $stats $i 0] - [lindex $stats $j 1] - $common}]
        if {$skew eq "" || $pair > $skew} {
          set skew $pair
        }
      }
    }
  }
  return [list $latest $earliest $skew]
}

# Measurement
set groups {cap trec slc cor ungated all clk_reg}
set judged {cap trec slc cor ungated all}
set rows {}
set extremes {}
set mode_clocks [dict create func {clk_smp clk_reg} shift {scan_clk}]

set children [dict create]
set parent [dict create]
set owner [dict create]
foreach clock [dict get $mode_clocks $mode] {
  walk $clock [port_net $clock] $clock
}

set members [dict create]
foreach group $groups {
  dict set members $group {}
}
dict for {name node} $parent {
  if {![dict exists $sinks $name]} {
    continue
  }
  set region [region_of $name]
  if {$region eq ""} {
    continue
  }
  dict set members $region $name 1
  if {$region ne "clk_reg"} {
    dict set members all $name 1
  }
}
foreach group $judged {
  if {[dict size [dict get $members $group]] == 0} {
    fault "$mode: no sink found in $group"
  }
}

foreach corner $corners {
  set times [dict create]
  dict for {name clock} $owner {
    set value [arrival $name $corner $clock]
    if {$value ne ""} {
      dict set times $name $value
    }
  }
  foreach group $groups {
    set chosen [dict get $members $group]
    if {[dict size $chosen] == 0} {
      continue
    }
    set missing 0
    dict for {name _} $chosen {
      if {![dict exists $times $name]} {
        incr missing
      }
    }
    if {$missing > 0} {
      fault "$mode $corner $group: $missing sinks have no arrival"
      continue
    }
    set top [lindex [dict get $mode_clocks $mode] 0]
    if {$group eq "clk_reg"} {
      set top [lindex [dict get $mode_clocks $mode] end]
    }
    lassign [subtree $top $chosen $times] latest earliest skew
    if {$skew eq ""} {
      set skew 0.0
    }
    set first ""
    set last ""
    dict for {name _} $chosen {
      lassign [dict get $times $name] early late
      if {$first eq "" || $early < [lindex $first 1]} {
        set first [list $name $early]
      }
      if {$last eq "" || $late > [lindex $last 1]} {
        set last [list $name $late]
      }
    }
    set verdict "-"
    if {$group in $judged} {
      set verdict pass
      if {$mode eq "func" && $latest > $max_insertion} {
        set verdict FAIL
        fault "$mode $corner $group: insertion [format %.1f $latest] ps over $max_insertion"
      }
      if {$skew > $max_skew} {
        set verdict FAIL
        fault "$mode $corner $group: skew [format %.1f $skew] ps over $max_skew"
      }
    }
    lappend rows [list $mode $corner $group [dict size $chosen] $earliest $latest $skew $verdict]
    lappend extremes [list $mode $corner $group {*}$first {*}$last]
  }
}

# Report
set out [open $report_file w]
puts $out "Clock insertion delay and skew, $mode mode"
puts $out ""
puts $out "layout      $layout"
puts $out "parasitics  $parasitics"
puts $out "limits      insertion $max_insertion ps in func mode, skew $max_skew ps in both modes; clk_reg is"
puts $out "            listed, not judged"
puts $out "method      derated arrivals of the rising edge at register and SRAM clock pins; skew is the"
puts $out "            latest late arrival minus the earliest early one, less the pessimism of the"
puts $out "            path that the two share. In shift mode the trunks count from the scan_clk port,"
puts $out "            whose run from the east edge to the root mux adds to every insertion delay."
puts $out ""
set header [format "%-6s %-6s %-8s %6s %10s %10s %8s  %s" mode corner group sinks "first ps" "last ps" "skew ps" verdict]
puts $out $header
puts $out [string repeat - [string length $header]]
foreach row $rows {
  lassign $row mode corner group count earliest latest skew verdict
  puts $out [format "%-6s %-6s %-8s %6d %10.1f %10.1f %8.1f  %s" $mode $corner $group $count $earliest $latest $skew $verdict]
}
puts $out ""
puts $out "Earliest and latest sink of each group"
foreach row $extremes {
  lassign $row mode corner group first_name first_time last_name last_time
  puts $out [format "%-6s %-3s %-8s %7.1f %s" $mode $corner $group $first_time $first_name]
  puts $out [format "%-6s %-3s %-8s %7.1f %s" "" "" "" $last_time $last_name]
}
puts $out ""
if {[llength $faults] > 0} {
  foreach text $faults {
    puts $out "fault: $text"
  }
  puts $out "CLOCK REPORT FAIL"
} else {
  puts $out "CLOCK REPORT PASS"
}
close $out

set text [open $report_file]
puts [read $text]
close $text
exit [expr {[llength $faults] > 0}]
