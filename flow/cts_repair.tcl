source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(CTS_DIR)
set summary [open $out_dir/cts_repair.txt w]

# Scenes
# Both modes at both corners in one session, so that the repair of one mode's hold doesn't undo
# the other's. setup.tcl has read the slow libraries; the fast ones are their twins.
set libraries [dict create]
foreach vt {RVT LVT SLVT} {
  foreach slow [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_$::env(CORNER)_nldm_{211120,220122,220123}.lib*]] {
    foreach corner $::env(CTS_CORNERS) {
      dict lappend libraries $corner [string map [list _$::env(CORNER)_ _${corner}_] $slow]
    }
  }
}
foreach corner $::env(CTS_CORNERS) {
  if {$corner ne $::env(CORNER)} {
    foreach file [dict get $libraries $corner] {
      read_liberty $file
    }
  }
  foreach macro $::env(SRAM_MACROS) {
    dict lappend libraries $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $out_dir/$design.odb
set ::clock_tree_built 1
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
}
set scenes {}
dict for {mode sdc} $modes {
  foreach corner $::env(CTS_CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    lappend scenes ${mode}_$corner
  }
}
dict for {mode sdc} $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(CTS_DONT_USE_CELLS)
set block [ord::get_db_block]

# Worst slack of every scene, for the log and the summary, and its paths for the timing report
proc report_scenes {step} {
  global scenes out_dir
  set report [open $out_dir/timing_$step.txt w]
  foreach scene $scenes {
    foreach {side check} {max setup min hold} {
      with_output_to_variable paths {
        report_checks -path_delay $side -scene $scene -group_path_count 5 -format end
        report_checks -path_delay $side -scene $scene -fields {slew capacitance fanout} -digits 1
      }
      puts $report "==== $scene $check"
      puts $report $paths
      set worst ""
      foreach {line slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$} $paths] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        stage_fail "no $check slack found in $scene after $step"
      }
      note [format "%-9s %-9s %-5s worst %8.1f ps" $step $scene $check $worst]
    }
  }
  close $report
}

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(CTS_ROUTE_ADJUSTMENT)
global_route -allow_congestion
estimate_parasitics -global_routing
report_scenes tree

# Repair in both modes at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose -report_file_name $out_dir/check_placement.txt
if {[file exists $out_dir/check_placement.txt] && [file size $out_dir/check_placement.txt] > 0} {
  stage_fail "placement is not legal, see $out_dir/check_placement.txt"
}

# Timing on a fresh global route
# An incremental route after the repairs takes detours that read up to 18 ps later on the
# longest clock paths, so the stage's figures and its parasitics come from a new one.
# A net routed anew can come out longer than the repair saw it, so slew and load are mended once
# more on this route.
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_scenes repaired
note "Global route: [report_entries $out_dir/congestion.rpt 0] gcell edges over the adjusted capacity"

# Checks
check_macros
check_supplies 0
set_mode func
check_constraints $out_dir/check_setup.txt

# Clock tree and cells
with_output_to_variable text {
  report_clock_skew
  report_clock_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
set report [open $out_dir/clock_tree.txt w]
puts $report $text
close $report

set cells 0
set slvt 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
    incr kept
  }
}
note [format "Cells %d, SLVT %d (%.1f%%), clock cells placed by hand %d" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $kept]

# Results
# The parasitics of the global route go along for the clock report, one file a corner. They are
# written for every scene, and a mode's files differ from the other's only in name.
close $summary
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out_dir/$design.v
estimate_parasitics -global_routing -spef_file $out_dir/$design.spef
foreach corner $::env(CTS_CORNERS) {
  file rename -force $out_dir/${design}_func_$corner.spef $out_dir/${design}_$corner.spef
  file delete $out_dir/${design}_shift_$corner.spef
}
