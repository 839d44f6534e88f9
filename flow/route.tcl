set timing_corners $::env(ROUTE_CORNERS)
source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(ROUTE_DIR)
set summary [open $out_dir/route.txt w]

read_db $::env(CTS_DIR)/$design.odb

# Constraints behind the tree
# With clock_tree_built set, each mode file times its ports from the mean register arrival.
read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_dont_use $::env(ROUTE_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_slack tree

# Global route
# Without -allow_congestion the global router stops the stage on any overflow. Edges that only
# pass the adjusted capacity are counted in the summary, since detailed routing still has
# tracks there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -verbose -congestion_report_file $out_dir/congestion.rpt
note "Global route: no overflow, [report_entries $out_dir/congestion.rpt 0] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_slack global_route

# Repair on global routes
# Hold is repaired with a few picoseconds in hand, since the sign-off extraction and a flat
# reading at the top both come out a little worse than the estimate.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# The incremental route moves only the nets that the repair touched and leaves the rest of the
# congestion as it falls, so the guides for detailed routing come from a full route again.
global_route -congestion_report_file $out_dir/congestion_repaired.rpt
note "Repaired global route: no overflow, [report_entries $out_dir/congestion_repaired.rpt 0] gcell edges over the adjusted capacity"
report_sram_crossings $out_dir/sram_crossings.txt
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $out_dir/check_placement.txt
if {[file exists $out_dir/check_placement.txt] && [file size $out_dir/check_placement.txt] > 0} {
  stage_fail "placement is not legal after repair, see $out_dir/check_placement.txt"
}
report_slack repaired

# Second hold round
# The full route also moves clock leaf wires, which can take back a few picoseconds of the hold
# that the repair left at the flops. The buffers of this round are routed incrementally on top of
# the full route, so the clock wires stay where they are.
if {[sta::worst_slack -min] < $::env(ROUTE_HOLD_FLOOR)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  file delete $out_dir/check_placement.txt
  check_placement -verbose -report_file_name $out_dir/check_placement.txt
  if {[file exists $out_dir/check_placement.txt] && [file size $out_dir/check_placement.txt] > 0} {
    stage_fail "placement is not legal after the second hold round, see $out_dir/check_placement.txt"
  }
  report_slack hold_round
}

# Gate before detailed routing
# We start detailed routing only from a global route whose setup and hold are close to met,
# since a repair after it means routing again.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $::env(ROUTE_SETUP_FLOOR) || $hold_slack < $::env(ROUTE_HOLD_FLOOR)} {
  stage_fail [format "global route misses timing, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT) -verbose 1
drt::check_drc -output_file $out_dir/drc.rpt
set violations [report_entries $out_dir/drc.rpt]
note "Detailed route: $violations violations"

# Antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell. The check must
# therefore come out clean, and a violation stops the stage at the end.
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
if {![string is integer -strict $antennas]} {
  stage_fail "the antenna check gave no count"
}
note "Antennas: $antennas violations"

# Results
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_slack routed
close $summary

if {$violations > 0 || $antennas > 0} {
  stage_fail "$violations routing and $antennas antenna violations, see $out_dir/drc.rpt"
}
