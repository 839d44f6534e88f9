set timing_corners $::env(CTS_CORNERS)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set out_dir $::env(CTS_DIR)
set summary [open $out_dir/cts.txt w]

read_db $::env(PLACE_DIR)/$design.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(CTS_DONT_USE_CELLS)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_y [microns [$core yCenter]]

# Clock objects
set gates [dict create]
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[regexp {u_gate_([a-z]+)\.} [get_full_name $inst] -> region]} {
    dict set gates $region [get_full_name $inst]
  }
}
if {[lsort [dict keys $gates]] ne {cap cor slc trec}} {
  stage_fail "expected the gates cap, trec, slc and cor, found [dict keys $gates]"
}
set root_net [get_nets -of_objects [get_pins [dict get $gates cap]/CLK]]
set root_mux [get_full_name [get_cells -of_objects [get_pins -of_objects $root_net -filter "direction == output"]]]
set register_mux [get_full_name [get_cells -of_objects [get_pins -of_objects \
  [get_nets [[[$block findBTerm clk_reg] getNet] getName]] -filter "direction == input"]]]

proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Keep-out boxes of the SRAMs, in microns, for the trunk's buffers
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Nearest x on the centre line clear of every keep-out
# Keep-outs that touch, such as the back-to-back library pair's, are taken as one span, since the
# near side of one can lie inside the other.
proc clear_x {x} {
  global keep_outs centre_y
  set spans {}
  foreach box [lsort -real -index 0 $keep_outs] {
    lassign $box x0 y0 x1 y1
    if {$centre_y <= $y0 || $centre_y >= $y1} {
      continue
    }
    set last [lindex $spans end]
    if {$last ne "" && $x0 - 2 <= [lindex $last 1]} {
      lset spans end 1 [expr {max([lindex $last 1], $x1 + 1)}]
    } else {
      lappend spans [list [expr {$x0 - 2}] [expr {$x1 + 1}]]
    }
  }
  foreach span $spans {
    lassign $span low high
    if {$x > $low && $x < $high} {
      return [expr {$x - $low < $high - $x ? $low : $high}]
    }
  }
  return $x
}

# Pin buffers
# Placement buffers no clock port, so each clock gets one next to its pin here.
foreach port {clk_smp clk_reg} {
  lassign [pin_location $port] x y
  set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 2)}]
  set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 1)}]
  clock_buffer $::env(PIN_BUFFER) ${port}_pin [list $x $y] -net [[[$block findBTerm $port] getNet] getName]
}

# Root muxes and gates on SLVT
foreach inst [concat $root_mux $register_mux [dict values $gates]] {
  set master [get_property [get_cells $inst] ref_name]
  replace_cell $inst [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} $master]
}

# Ungated sinks
# They lie in clusters along the strip (the enable registers by their gates, the clk_smp side of
# the control unit by the east edge). Each cluster gets a tap of its own, so that no ungated net
# runs the length of the strip.
set ungated_pins {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set name [get_full_name $pin]
    lappend ungated_pins [list [lindex [location [get_full_name [get_cells -of_objects $pin]]] 0] $name]
  }
}
set clusters {}
set cluster {}
set last_x ""
foreach item [lsort -real -index 0 $ungated_pins] {
  lassign $item x pin
  if {$last_x ne "" && $x - $last_x > $::env(TRUNK_PITCH) / 2} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $item
  set last_x $x
}
lappend clusters $cluster

# Trunk
# The root mux feeds a centre buffer on the strip's centre line, which drives the long runs
# west and east. Each gate, and each tap of the ungated branch, hangs from the trunk buffer
# nearest to it along the strip.
lassign [location $root_mux] root_x root_y
set pitch $::env(TRUNK_PITCH)
set trunk_x [dict create \
  west [clear_x [expr {$root_x - $pitch}]] centre $root_x east [clear_x [expr {$root_x + $pitch}]]]

set loads [dict create]
dict for {region gate} $gates {
  dict set loads $region [list [lindex [location $gate] 0] [list $gate/CLK]]
}
set ungated_taps [dict create]
foreach cluster $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / [llength $cluster]}]
  set name ungated_[expr {[dict size $ungated_taps] + 1}]
  dict set ungated_taps $name [list $x [lmap item $cluster {lindex $item 1}]]
  dict set loads $name [list $x [lmap item $cluster {lindex $item 1}]]
}

set feeder_pins [dict create west {} centre {} east {}]
dict for {group load} $loads {
  lassign $load x pins
  set nearest ""
  dict for {side side_x} $trunk_x {
    if {$nearest eq "" || abs($x - $side_x) < abs($x - [dict get $trunk_x $nearest])} {
      set nearest $side
    }
  }
  dict lappend feeder_pins $nearest {*}$pins
}

clock_buffer $::env(TRUNK_BUFFER) clk_smp_trunk [list $root_x $centre_y] -net [get_full_name $root_net]
foreach side {west east} {
  if {[llength [dict get $feeder_pins $side]] > 0} {
    clock_buffer $::env(TRUNK_BUFFER) clk_smp_trunk_$side [list [dict get $trunk_x $side] $centre_y] \
      -load_pins [dict get $feeder_pins $side]
  }
}
dict for {name tap} $ungated_taps {
  lassign $tap x pins
  dict set ungated_taps $name [clock_buffer $::env(TAP_BUFFER) clk_smp_$name [list [clear_x $x] $centre_y] \
    -load_pins $pins]
}

# scan_clk approach
# scan_clk enters by the east edge and reaches the clk_smp root mux at the south midpoint through
# the small buffers that placement repair left on it. We take those out and put SLVT repeaters
# at about TRUNK_PITCH along the run, since in shift mode this run adds to every insertion delay.
set scan_input ""
foreach pin [get_pins -of_objects [get_cells $root_mux] -filter "direction == input"] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set chain {}
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    if {"scan_clk" in [lmap bterm [$feed getBTerms] {$bterm getName}]} {
      set scan_input [get_full_name $pin]
      set port_buffer [$driver getName]
      set repair_buffers $chain
      break
    }
    set net_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $net_loads] > 1} {
      break
    }
    lappend chain [$driver getName]
    set net $feed
  }
}
if {$scan_input eq ""} {
  stage_fail "no buffer path from scan_clk to the root mux $root_mux"
}
if {[llength $repair_buffers] > 0} {
  remove_buffers $repair_buffers
}
replace_cell $port_buffer $::env(PIN_BUFFER)
lappend clock_cells $port_buffer
lassign [location $port_buffer] from_x from_y
set run [expr {abs($from_x - $root_x) + abs($from_y - $root_y)}]
set repeaters [expr {int(ceil($run / $pitch)) - 1}]
set load $scan_input
for {set i 1} {$i <= $repeaters} {incr i} {
  set x [clear_x [expr {$root_x + ($from_x - $root_x) * $i / ($repeaters + 1.0)}]]
  set y [expr {$root_y + ($from_y - $root_y) * $i / ($repeaters + 1.0)}]
  set repeater [clock_buffer $::env(TAP_BUFFER) scan_clk_trunk_$i [list $x $y] -load_pins [list $load]]
  set load $repeater/A
}
note "scan_clk: [llength $repair_buffers] repair buffers taken out, $repeaters repeaters over [format %.0f $run] um"

detailed_placement
foreach inst $clock_cells {
  [$block findInst $inst] setPlacementStatus FIRM
}

# Trunk routing rule
# Every net from the clock pins to the gates and the ungated taps: those of the pin buffers, the
# scan_clk run, the rise from the root mux and the runs along the centre line.
proc input_net {inst} {
  return [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction == input"]]]
}
set trunk_nets {}
foreach inst $clock_cells {
  lappend trunk_nets [input_net $inst]
  if {$inst ni [dict values $ungated_taps]} {
    lappend trunk_nets [output_net $inst]
  }
}
set trunk_nets [lsort -unique $trunk_nets]
create_ndr -name clock_trunk -width $::env(TRUNK_NDR) -spacing $::env(TRUNK_NDR)
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Trunk layers
# A range of layers for single nets is set by a command of the layout tool's own, so the tool
# layer gives it as a hook. It holds layer_nets to TRUNK_LAYERS: the runs along the strip on M6
# and the rises on M5 and M7.
set layer_nets $trunk_nets
if {$::env(TRUNK_LAYER_HOOK) ne ""} {
  source $::env(TRUNK_LAYER_HOOK)
}

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked apart from the registers
# around them. We take their clock pins off the gated nets now and put them back on their
# region's tree afterwards.
set gated_nets [dict create]
dict for {region gate} $gates {
  dict set gated_nets $region [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]
}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict for {region gated_net} $gated_nets {
      if {[$net getName] eq $gated_net} {
        lappend sram_pins [list $iterm $region]
        $iterm disconnect
      }
    }
  }
}
note "SRAM clock pins off the tree during synthesis: [llength $sram_pins]"

# Regional trees
set register_net [output_net $register_mux]
set tree_nets [concat [dict values $gated_nets] [lmap tap [dict values $ungated_taps] {output_net $tap}] \
  $register_net]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_TOOL_OPTIONS)

# An SRAM clock pin loads as much as a dozen flops, so each SRAM gets a buffer of its own, fed
# from the net that feeds the nearest leaf driver, which puts the SRAM at the arrival of the
# registers on that leaf.
foreach item $sram_pins {
  lassign $item iterm region
  lassign [tree_sinks [dict get $gated_nets $region]] sinks leaves
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  set driver [lindex $best 1]
  set feed [get_nets -of_objects [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"]]
  set ram [[$iterm getInst] getName]
  $iterm connect [$block findNet [get_full_name $feed]]
  clock_buffer $::env(SRAM_BUFFER) clk_sram_[regsub -all {[^A-Za-z0-9]} $ram _] \
    [list [microns $pin_x] [microns $pin_y]] -load_pins [list $ram/[[$iterm getMTerm] getName]]
  note [format "SRAM %-36s clock beside leaf %s" $ram [$driver getName]]
}

# Upper levels of the trees
# The nets that drive cells of a regional or ungated tree, rather than its sinks, run as far as
# 100 um. On the trunk's layers they take 11 ps off the capture region, whose tree sets the
# insertion delay of every region.
set layer_nets {}
foreach net [concat [dict values $gated_nets] [lmap tap [dict values $ungated_taps] {output_net $tap}]] {
  lappend layer_nets {*}[lindex [tree_sinks $net] 2]
}
if {$::env(TRUNK_LAYER_HOOK) ne ""} {
  source $::env(TRUNK_LAYER_HOOK)
}
note "Upper tree nets on $::env(TRUNK_LAYERS): [llength $layer_nets]"

# Wires from a global route
# The placement estimate prices every clock wire as M5 of normal width, which makes the long
# trunk runs on wide M6 look about 20 ps slower than they route, and the regions fed through the
# longest runs would be balanced against a delay they don't have. The balance therefore goes by a
# global route.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(CTS_ROUTE_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
report_sram_crossings $out_dir/sram_crossings.txt
estimate_parasitics -global_routing

# Balance the regions
# Each region, and each ungated cluster, gets delay buffers ahead of its gate (or its tap) until
# its latest sink is as late as the latest sink of the whole trunk. Aligning the latest arrivals
# leaves the window as wide as the widest region.
set groups [dict create]
dict for {region gate} $gates {
  dict set groups $region [list $gate/CLK [lindex [tree_sinks [dict get $gated_nets $region]] 0]]
}
dict for {name tap} $ungated_taps {
  set input [get_full_name [get_pins -of_objects [get_cells $tap] -filter "direction == input"]]
  dict set groups $name [list $input [lindex [tree_sinks [output_net $tap]] 0]]
}
# The padded groups aim BALANCE_MARGIN short of the latest one, because the repairs and a fresh
# route move them by a few ps and the insertion limit binds harder than the skew limit.
balance $groups clk_smp_delay $::env(BALANCE_MARGIN)
foreach inst $clock_cells {
  [$block findInst $inst] setPlacementStatus FIRM
}
set_dont_touch [concat $clock_cells $trunk_nets]

# Results
# The shift mode's step goes on from this database, and the repair after it.
close $summary
write_db $out_dir/$design.odb
