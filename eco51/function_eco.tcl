# Release 5.1 on release 5.0's final database: the cones of the ECO plan copied in, placed around
# locked cells, clocked, stitched and routed
set timing_corners $::env(ROUTE_CORNERS)
source [file join [file dirname [info script]] .. flow setup.tcl]

set out_dir $::env(R51_LAYOUT_DIR)
set summary [open $out_dir/eco.txt w]

read_db $::env(R51_BASE_DB)
set block [ord::get_db_block]

read_modes $::env(SDC) $::env(SHIFT_SDC)
source $platform/setRC.tcl
set_dont_use $::env(ROUTE_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The database escapes the brackets of register names, which the netlists and chain lists give
# plain.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    stage_fail "no cell $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Cells as they stand
set cells_before [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
note "Release 5.0: [dict size $cells_before] cells and [llength $fillers] fill cells"

# Fill comes out for the placement, and goes back where no new cell stands.
foreach record $fillers {
  odb::dbInst_destroy [$block findInst [lindex $record 0]]
}

global_route -start_incremental

# New nets, cells and registers
set plan_file $::env(R51_PLAN)
if {![file readable $plan_file]} {
  stage_fail "no ECO plan $plan_file"
}
set channel [open $plan_file]
set plan [split [read $channel] \n]
close $channel

set new_nets [dict create]
set touched [dict create]
set added {}
set flops {}
set clock_peers [dict create]

proc plan_net {ref} {
  global new_nets block touched
  if {![regexp {^([nd]):(.+)$} $ref -> kind name]} {
    stage_fail "unreadable net reference $ref"
  }
  if {$kind eq "d"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name $name]]
    }
    if {$net eq "NULL"} {
      stage_fail "no net $name in the database"
    }
    dict set touched $name 1
    return $net
  }
  if {![dict exists $new_nets $name]} {
    if {[$block findNet $name] ne "NULL"} {
      stage_fail "net $name is in the database already"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
    dict set touched $name 1
  }
  return [dict get $new_nets $name]
}

# A net that the flow marked dont_touch (scan_mode) takes the new pin with the mark lifted for
# the connection alone.
set lifted {}
proc attach {iterm net} {
  global lifted
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch 1
    lappend lifted [$net getName]
  } else {
    $iterm connect $net
  }
}

proc new_cell {master_name name} {
  global block added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "no LEF for $master_name"
  }
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} {
    stage_fail "cell $name is in the database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $name
  return $inst
}

set redirects {}
foreach line $plan {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    flop {
      lassign $words kind name master
      set twin [scan_twin $master]
      if {$twin eq ""} {
        stage_fail "no scan twin for $master ($name)"
      }
      set inst [new_cell $twin $name]
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin ref
        if {$pin eq "clock"} {
          dict set clock_peers [db_name $name] [lmap peer [split $ref ,] {db_name $peer}]
        } else {
          attach [find_iterm $inst $pin] [plan_net $ref]
        }
      }
      lappend flops [db_name $name]
    }
    cell {
      lassign $words kind name master
      set inst [new_cell $master $name]
      foreach word [lrange $words 3 end] {
        lassign [split $word =] pin ref
        attach [find_iterm $inst $pin] [plan_net $ref]
      }
    }
    redirect {
      lappend redirects [lrange $words 1 end]
    }
    default {
      stage_fail "unreadable plan line: $line"
    }
  }
}
if {[llength $lifted] > 0} {
  note "Pins added to dont_touch nets: [join [lsort -unique $lifted] {, }]"
}
note "Plan: [llength $flops] registers and [expr {[llength $added] - [llength $flops]}] cells added, [llength $redirects] registers redirected"

# Changed registers take their new next state, and the old cones are swept.
set swept {}
set emptied {}
foreach entry $redirects {
  lassign $entry name pin ref
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  attach $iterm [plan_net $ref]
  lappend emptied $old
  dict set touched [$old getName] 1
}

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

while {[llength $emptied] > 0} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[has_load $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[is_register [$inst getMaster]] || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set signal [$iterm getNet]
    if {$signal ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs $signal
    }
  }
  lappend swept [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  foreach signal $inputs {
    dict set touched [$signal getName] 1
    lappend emptied $signal
  }
}
# Nets left with no pin at all go too.
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
note "Sweep: [llength $swept] cells without load removed, $dropped empty nets"

# Placement
# Each group of new registers starts at the mean place of the existing registers that load with
# it (eco51/placement_guides.txt). Every other new cell starts at the mean of the cells that it
# connects to, over nets of up to 16 pins, new cells taking their neighbours' positions over a few
# rounds. Every other cell is locked.
set guides {}
set channel [open $::env(R51_GUIDES)]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    stage_fail "unreadable line in $::env(R51_GUIDES): $line"
  }
  lappend guides $fields
}
close $channel
set registers {}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] && [dict exists $cells_before [$inst getName]]} {
    lappend registers [list [plain_name [$inst getName]] [centre $inst]]
  }
}
set position [dict create]
set guided [dict create]
foreach name $flops {
  set plain [plain_name $name]
  foreach guide $guides {
    lassign $guide group pattern
    if {![regexp "^(?:$group)\$" $plain]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach entry $registers {
      if {[regexp "^(?:$pattern)\$" [lindex $entry 0]]} {
        lassign [lindex $entry 1] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      stage_fail "guide $pattern of $plain matches no register"
    }
    dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set guided $name 1
    break
  }
}
note "Placement guides: [dict size $guided] of [llength $flops] new registers placed by their groups"
set neighbours [dict create]
foreach name $added {
  set inst [$block findInst $name]
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 16} {
      set driver [$net getFirstOutput]
      set pins [expr {$driver eq "NULL" ? {} : [list $driver]}]
    }
    foreach other $pins {
      set peer [$other getInst]
      if {$peer ne $inst} {
        lappend list [$peer getName]
      }
    }
  }
  dict set neighbours $name $list
}
set added_set [dict create]
foreach name $added {
  dict set added_set $name 1
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $added {
    if {[dict exists $guided $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach peer [dict get $neighbours $name] {
      if {[dict exists $added_set $peer]} {
        if {![dict exists $position $peer]} {
          continue
        }
        lassign [dict get $position $peer] x y
      } else {
        lassign [centre [$block findInst $peer]] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach name $added {
  if {![dict exists $position $name]} {
    stage_fail "new cell $name has no placed neighbour"
  }
  set inst [$block findInst $name]
  lassign [dict get $position $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {![dict exists $added_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 20}
dict for {name record} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 4]
  }
}
set displacement 0
foreach name $added {
  lassign [dict get $position $name] x y
  set displacement [expr {max($displacement, [distance [list $x $y] [centre [$block findInst $name]]])}]
}
note [format "Placement: %d new cells legalised, largest move %.1f um" [llength $added] [microns $displacement]]
global_connect

# Clock and scan enable
# Each new register takes the clock net and the scan enable net of the nearest register that
# shares its clock in the new netlist: a leaf of its own region's tree, or of the clk_reg tree.
set clocking {}
foreach name $flops {
  set inst [$block findInst $name]
  set here [centre $inst]
  set best ""
  foreach peer [dict get $clock_peers $name] {
    set other [$block findInst $peer]
    if {$other eq "NULL"} {
      continue
    }
    set gap [distance $here [centre $other]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  if {$best eq ""} {
    stage_fail "no register of the database shares the clock of $name"
  }
  set peer [lindex $best 1]
  foreach pin {CLK SE} {
    set net [[find_iterm $peer $pin] getNet]
    [find_iterm $inst $pin] connect $net
    dict set touched [$net getName] 1
  }
  set leaf [[[find_iterm $peer CLK] getNet] getFirstOutput]
  lappend clocking [list $name [[[find_iterm $peer CLK] getNet] getName] [[$leaf getInst] getName] [$peer getName] \
    [microns [lindex $best 0]]]
}

# Scan
# Each new register goes into a chain of its own clock's trunk, in front of the chain member
# nearest to it. The trunk's chains share its new registers evenly, so that chains of one trunk
# stay within one register of each other.
set chain_file $::env(R51_CHAIN_LIST)
set channel [open $chain_file]
set chain_text [split [read $channel] \n]
close $channel
set chains [dict create]
set chain_head {}
foreach line $chain_text {
  if {[regexp {^chain (\d+) trunk (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index trunk length port_in port_out]} {
    set current $index
    dict set chains $index [dict create trunk $trunk in $port_in out $port_out members {}]
    continue
  }
  if {[regexp {^  (\S+)( sync_first)?$} $line -> member marker]} {
    dict with chains $current {
      lappend members [list $member [string trim $marker]]
    }
    continue
  }
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    stage_fail "unparsed line in $chain_file: $line"
  }
}
note "Chains: [dict size $chains] from $chain_file"

# The trunk of a new register is that of the chain that holds its clock peer.
set peer_chain [dict create]
dict for {index chain} $chains {
  foreach member [dict get $chain members] {
    dict set peer_chain [db_name [lindex $member 0]] $index
  }
}
set quota [dict create]
set trunk_chains [dict create]
dict for {index chain} $chains {
  dict set quota $index 0
  dict lappend trunk_chains [dict get $chain trunk] $index
}
set trunk_flops [dict create]
foreach entry $clocking {
  dict incr trunk_flops [dict get $chains [dict get $peer_chain [lindex $entry 3]] trunk]
}
set scan_quota [dict create]
dict for {trunk count} $trunk_flops {
  dict set scan_quota $trunk [expr {($count + [llength [dict get $trunk_chains $trunk]] - 1) / [llength [dict get $trunk_chains $trunk]]}]
  note "Scan: $count new registers on trunk $trunk, at most [dict get $scan_quota $trunk] a chain"
}
set stitched {}
foreach entry $clocking {
  lassign $entry name clock_net leaf peer gap
  set trunk [dict get $chains [dict get $peer_chain $peer] trunk]
  set inst [$block findInst $name]
  set here [centre $inst]
  set same_trunk [dict filter $chains script {index chain} {expr {[dict get $chain trunk] eq $trunk}}]
  set best ""
  dict for {index chain} $same_trunk {
    if {[dict get $quota $index] >= [dict get $scan_quota $trunk]} {
      continue
    }
    set members [dict get $chain members]
    # The first member keeps its place behind the scan input, so a new register goes in front
    # of the second member or later.
    for {set position 1} {$position < [llength $members]} {incr position} {
      set member [lindex $members $position 0]
      set gap [distance $here [centre [find_inst $member]]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $index $position]
      }
    }
  }
  if {$best eq ""} {
    stage_fail "no chain of trunk $trunk has room for $name"
  }
  lassign $best gap index position
  set chain [dict get $chains $index]
  set members [dict get $chain members]
  set next [find_inst [lindex $members $position 0]]
  set next_input [find_iterm $next SI]
  set before_net [$next_input getNet]
  $next_input disconnect
  [find_iterm $inst SI] connect $before_net
  $next_input connect [[find_iterm $inst QN] getNet]
  dict set touched [$before_net getName] 1
  dict set chains $index members [linsert $members $position [list [plain_name $name] ""]]
  dict incr quota $index
  lappend stitched [list $name $index $position [lindex $members [expr {$position - 1}] 0] [lindex $members $position 0] \
    [microns $gap]]
}
note "Scan: [llength $stitched] new registers stitched"

# Repair of the new logic
# The new cones come from synthesis without repair, and a few load nets of release 5.0 that carry
# many pins already. With every cell of release 5.0 and every net that the ECO did not touch held
# dont_touch, the repairs can size and buffer only the new cells and the nets that they join,
# timed on placement estimates. Routed wires read new paths some 35 ps slower than those estimates
# (first ECO trials), so their setup is repaired to R51_SETUP_MARGIN. The hold repair sees the sign-off's terms for the typical-only
# SRAM view: its derate is in the constraints, and its clock pins get 5 ps more hold uncertainty.
proc sram_hold_terms {} {
  foreach mode {func shift} {
    set_mode $mode
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
      set_clock_uncertainty -hold 13 $pin
    }
  }
  set_mode func
}
sram_hold_terms

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets [dict create]
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
    dict set held_nets [$net getName] 1
  }
}
# The hold repair shifts neighbours to make room for its cells, dont_touch or not, so every
# existing cell is locked from here to the legalization below.
foreach inst [$block getInsts] {
  if {![dict exists $added_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
report_slack placed
repair_design -slew_margin 40 -cap_margin 20
# The margin goes onto the clock pins of the new and redirected registers alone, as setup
# uncertainty, so that the repair works on the paths into them and not on release 5.0's own.
set ends {}
foreach name [concat $flops [lmap entry $redirects {db_name [lindex $entry 0]}]] {
  lappend ends [get_pins $name/CLK]
}
set_mode func
set_clock_uncertainty -setup [expr {32 + $::env(R51_SETUP_MARGIN)}] $ends
repair_timing -setup -setup_margin 0 {*}$::env(R51_REPAIR_OPTIONS)
unset_clock_uncertainty -setup $ends
# The nets into the SRAMs' inputs are freed for the hold repair, so that it can pad the paths
# that the sign-off's terms leave under the margin, release 5.0's thinnest among them. The repair
# pads every end under the margin, not only those that miss, since the routed wires may read a
# few picoseconds less than the estimates.
set sram_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]
        && [dict exists $held_nets [$net getName]]} {
      $net setDoNotTouch 0
      incr sram_nets
    }
  }
}
note "Hold repair: $sram_nets nets into the SRAMs freed"
# As for setup, the margins go onto clock pins as hold uncertainty, so that the repair pads the
# SRAMs' inputs and the new and redirected registers and leaves release 5.0's other paths alone:
# at the SRAMs the sign-off's 5 ps, the flow's 7 ps and R51_HOLD_MARGIN, elsewhere the flow's 7 ps.
proc hold_terms {sram_pins register_pins} {
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {8 + 5 + 7 + $::env(R51_HOLD_MARGIN)}] $sram_pins
    set_clock_uncertainty -hold [expr {8 + 7}] $register_pins
  }
  set_mode func
}
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
hold_terms $sram_clock_pins $ends
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0
set_dont_use $::env(HOLD_CELLS)
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $ends
}
set_mode func
sram_hold_terms

# Hold cells on long nets can break a slew or load limit of their own. Routed wires read slews up
# to 20 ps over the limit where the estimates had met it with 20% to spare, and a net that detours
# over the library SRAMs 19 ps over it with 40% to spare, hence 60%.
repair_design -slew_margin 60 -cap_margin 20
foreach object $held {
  $object setDoNotTouch 0
}

# Cells that the repairs added join the new cells, and their nets the routed ones.
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] && ![dict exists $added_set $name]} {
    lappend repaired $name
    lappend added $name
    dict set added_set $name 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $added_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {60 20}
dict for {name record} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 4]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] 1
  }
}
foreach name $repaired {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
global_connect
note "Repair: [llength $repaired] cells added"
report_slack repaired

# Fill
# Release 5.0's fill goes back wherever no new cell covers it, before routing, since the decap
# cells have shapes on M1. The gaps around the new cells are filled after routing.
set restored 0
set replaced {}
set pending_fill {}
foreach record $fillers {
  lassign $record name master_name x y orient status
  set master [[ord::get_db] findMaster $master_name]
  set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  lappend pending_fill [list $name $master $x $y $orient $status $box]
}
# Boxes of the new cells by row, to test each filler against
set new_boxes [dict create]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach entry $pending_fill {
  lassign $entry name master x y orient status box
  lassign $box x_min y_min x_max y_max
  set covered 0
  if {[dict exists $new_boxes $y_min]} {
    foreach span [dict get $new_boxes $y_min] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend replaced $name
    continue
  }
  # The recorded location is the lower left of the box, and setLocation places the origin, which
  # a flipped orientation moves.
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus $status
  incr restored
}


# Routing
# Only nets whose pins changed lose their wires. A pin without an access point (DRT-1231) can stop
# the router on nets that the ECO did not touch; their wires then go too and the route runs again.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "Nets to route: $rerouted"
global_route -end_incremental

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
    dict set touched $name 1
  }
  note "Pins without access on [llength [lsort -unique $stuck]] nets, whose wires go too"
  if {[catch route_detail message]} {
    stage_fail "detailed route stopped again: $message"
  }
}
note "Detailed route: [expr {[clock seconds] - $start}] s"

# Fill of the gaps
filler_placement -prefix ECO51_FILLER_ $::env(FILL_CELLS)
global_connect
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO51_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
note "Fill: $restored of release 5.0's fill cells kept, [llength $replaced] replaced by $new_fill new ones"

# Checks
# Placement is checked from the written DEF in a session of its own (eco51/check_placement.tcl),
# as the sign-off reads it.
check_supplies 0

set moved {}
set resized {}
dict for {name record} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $record 0]} {
    lappend resized $name
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $record 1 3]} {
    lappend moved $name
  }
}
note "Existing cells moved: [llength $moved], resized: [llength $resized]"
if {[llength $moved] > 0} {
  foreach name [lrange $moved 0 9] {
    set inst [$block findInst $name]
    note "moved $name: [lrange [dict get $cells_before $name] 1 4] to [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  stage_fail "[llength $moved] cells of release 5.0 moved: [lrange $moved 0 9]"
}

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

# Chains, in the placement stage's format
set channel [open $out_dir/scan_chains.txt w]
puts $channel "# Scan chains of $design release 5.1: release 5.0's chains with the ECO's registers stitched in"
puts $channel "# chain INDEX trunk TRUNK length LENGTH in PORT out PORT, then one flop a line from"
puts $channel "# scan_in to scan_out. Every stage inverts (SI to QN), and a flop marked"
puts $channel "# sync_first is the first stage of a synchronizer. Names are the netlist's, unescaped."
dict for {index chain} $chains {
  set members [dict get $chain members]
  puts $channel "chain $index trunk [dict get $chain trunk] length [llength $members] in [dict get $chain in] out [dict get $chain out]"
  foreach member $members {
    puts $channel [string trimright "  [lindex $member 0] [lindex $member 1]"]
  }
}
close $channel

# Change list
set channel [open $out_dir/eco_changes.txt w]
puts $channel "# Release 5.1 ECO on release 5.0's final database"
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $channel [format "dropped  %-44s by the repair" [plain_name $name]]
    continue
  }
  puts $channel [format "added    %-44s %-22s %8.3f %8.3f" [plain_name $name] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {microns $value}]]
}
foreach entry $swept {
  puts $channel [format "removed  %-44s %s" {*}$entry]
}
foreach name $replaced {
  puts $channel "fill     $name"
}
foreach entry $clocking {
  lassign $entry name clock_net leaf peer gap
  puts $channel [format "clock    %-44s net %s leaf %s (as %s, %.1f um away)" [plain_name $name] $clock_net $leaf \
    [plain_name $peer] $gap]
}
foreach entry $stitched {
  lassign $entry name index position before after gap
  puts $channel [format "chain    %-44s chain %d place %d between %s and %s (%.1f um)" [plain_name $name] $index \
    $position $before $after $gap]
}
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel "rerouted $name"
  }
}
close $channel

# Timing round on extracted wires, with the sign-off's SRAM terms
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
foreach {scene label} $timing_scenes {
  read_spef -corner $scene $out_dir/$design.spef
}
sram_hold_terms
report_slack eco51
set missed {}
foreach {scene label} $timing_scenes {
  foreach {side check} {max setup min hold} {
    with_output_to_variable paths {
      report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
    }
    foreach {line slack} [regexp -all -inline -line {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $paths] {
      if {$slack < 0} {
        lappend missed "$label $check $slack ps"
      }
    }
  }
}
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators
}
set limit_violations [llength [regexp -all -inline -line {\(VIOLATED\)\s*$} $limits]]
note "Slew and capacitance violations on extracted wires: $limit_violations"

# Release 5.0's thinnest hold path at sign-off: the library staging row into the low library
# SRAM's write data, in the shift mode at FF
with_output_to_variable path {
  report_checks -path_delay min -scenes shift_FF -from [get_cells {u_ctl.stage_q*}] \
    -to [get_pins {u_cor.u_lib_lo.u_ram/wd_in*}] -format end
}
set stage_slack ""
foreach {line slack} [regexp -all -inline -line {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $path] {
  if {$stage_slack eq "" || $slack < $stage_slack} {
    set stage_slack $slack
  }
}
if {$stage_slack eq ""} {
  stage_fail "no hold path from u_ctl.stage_q to u_cor.u_lib_lo write data at shift FF"
}
note "Hold, u_ctl.stage_q to u_cor.u_lib_lo write data, shift FF, with the SRAM terms: $stage_slack ps"
close $summary

if {$violations > 0 || $antennas > 0} {
  stage_fail "$violations routing and $antennas antenna violations after the ECO, see $out_dir/drc.rpt"
}
if {[llength $missed] > 0} {
  stage_fail "negative slack after the ECO: [join $missed {, }]"
}
if {$limit_violations > 0} {
  stage_fail "$limit_violations slew or capacitance violations after the ECO, see $out_dir/timing_eco51.txt"
}
