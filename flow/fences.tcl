# Fences of the units along the strip, for global placement

# Regions of the floorplan
set region_file [open $::env(FLOORPLAN_DIR)/regions.txt]
set region_names {}
foreach line [split [string trim [read $region_file]] \n] {
  lassign $line name x0 x1
  lappend region_names $name
  set region_span($name) [list [dbu $x0] [dbu $x1]]
}
close $region_file
foreach name $::env(PLACE_FENCES) {
  if {$name ni $region_names} {
    stage_fail "PLACE_FENCES names $name, which is no region of the floorplan"
  }
}

# Cells by unit
# Synthesis keeps the unit in a register's name but not in the names of the logic between
# registers. Each unit's registers label their unit, and the label spreads through the logic one
# net at a time, a cell taking the label that most of its labelled neighbours carry. Nets with more
# than 24 pins (resets, enables, configuration fanned out to every lane) carry no label, since
# their loads belong to many units. Registers of units without a region (pcd_ctl) take a label
# like the logic does.
set core [$block getCoreArea]
set unit_label [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[regexp {^u_([a-z]+)\.} [$inst getName] -> unit] && $unit in $region_names
      && [is_register [$inst getMaster]]} {
    dict set unit_label [$inst getId] $unit
    lappend frontier $inst
  }
}
set fence_net_pins 24
while {[llength $frontier] > 0} {
  set votes [dict create]
  set reached [dict create]
  foreach inst $frontier {
    set unit [dict get $unit_label [$inst getId]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $fence_net_pins} {
        continue
      }
      foreach pin $pins {
        set cell [$pin getInst]
        set id [$cell getId]
        if {[dict exists $unit_label $id] || [$cell isFixed] || [[$cell getMaster] isBlock]} {
          continue
        }
        dict incr votes "$id $unit"
        dict set reached $id $cell
      }
    }
  }
  set choice [dict create]
  dict for {key count} $votes {
    lassign $key id unit
    if {![dict exists $choice $id] || $count > [lindex [dict get $choice $id] 1]} {
      dict set choice $id [list $unit $count]
    }
  }
  set frontier {}
  dict for {id pick} $choice {
    dict set unit_label $id [lindex $pick 0]
    lappend frontier [dict get $reached $id]
  }
}

# Regions and groups
# Each fenced unit gets its region's span over the full core height. The rest of the core stays
# free for the cells of the other units and for those that no label reached.
set fences {}
foreach name $::env(PLACE_FENCES) {
  lassign $region_span($name) x0 x1
  set region [odb::dbRegion_create $block fence_$name]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region fence_$name]
  dict set fences $name [list $region $group]
}
set fenced_area [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $unit_label $id] || ![dict exists $fences [dict get $unit_label $id]]} {
    continue
  }
  set unit [dict get $unit_label $id]
  [lindex [dict get $fences $unit] 1] addInst $inst
  set master [$inst getMaster]
  dict set fenced_area $unit [expr {([dict exists $fenced_area $unit] ? [dict get $fenced_area $unit] : 0)
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {name fence} $fences {
  lassign $region_span($name) x0 x1
  note [format "Fence %-5s %7.2f to %7.2f um: %d cells, %.1f um2" $name [microns $x0] [microns $x1] \
    [llength [[lindex $fence 1] getInsts]] [dict get $fenced_area $name]]
}

# Cell area by label, with scan flops, from which the region edges are planned
set label_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set id [$inst getId]
  set unit [expr {[dict exists $unit_label $id] ? [dict get $unit_label $id] : "none"}]
  dict set label_area $unit [expr {([dict exists $label_area $unit] ? [dict get $label_area $unit] : 0)
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
note "Cell area by unit label (um2): [join [lmap {unit area} $label_area {format "%s %.1f" $unit $area}] {, }]"

# The fences hold for the first global placement only. Cells that later steps add (port buffers,
# spares, repair and tree buffers) belong to no group, and the legalizer would push every one of
# them out of a fenced region.
proc lift_fences {} {
  global fences
  dict for {name fence} $fences {
    lassign $fence region group
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set fences {}
}

# Registers of each unit by region, at placement
proc report_region_flops {} {
  global region_names region_span
  set block [ord::get_db_block]
  set counts [dict create]
  set units [dict create]
  foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} {
      continue
    }
    set unit [expr {[regexp {^u_([a-z]+)\.} [$inst getName] -> name] ? $name : "top"}]
    set x [lindex [$inst getLocation] 0]
    set where "-"
    foreach region $region_names {
      lassign $region_span($region) x0 x1
      if {$x >= $x0 && $x < $x1} {
        set where $region
      }
    }
    dict incr counts "$unit $where"
    dict lappend units $unit 1
  }
  note "Registers by unit (rows) and region (columns)"
  note [format "%-6s %s %7s" unit [join [lmap region $region_names {format %6s $region}] ""] all]
  foreach unit [lsort [dict keys $units]] {
    set row [format "%-6s " $unit]
    set total 0
    foreach region $region_names {
      set count [expr {[dict exists $counts "$unit $region"] ? [dict get $counts "$unit $region"] : 0}]
      append row [format %6d $count]
      incr total $count
    }
    note "$row [format %7d $total]"
  }
}
