# Test top: the block between its neighbours' placeholders, checked for abutment

source $::env(TRIAL_DIR)/settings.tcl
set settings [read_settings $::env(TRIAL_SETTINGS)]
set views [views_dir $settings]
set top $::env(TRIAL_TOP)
source $top/floorplan.tcl

# Views
read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_CELL_LEF)
read_lef $views/conchos_pcd.lef
read_lef $top/stubs.lef
read_liberty $views/conchos_pcd_func_TT.lib
read_liberty $top/stubs.lib
read_verilog $top/views_top.v
link_design views_top

# Floorplan and placement
set die_width [expr {$block_width + $stub_depth}]
set die_height [expr {$block_height + 2 * $stub_depth}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
place_inst -name u_pdp -location "0 0" -status FIRM
place_inst -name u_pcd -location "0 $stub_depth" -status FIRM
place_inst -name u_channelizer -location "0 [expr {$stub_depth + $block_height}]" -status FIRM
place_inst -name u_regfab_testctl -location "$block_width $stub_depth" -status FIRM
write_def $::env(TRIAL_TOP)/views_top.def

# Abutment of every block pin with its neighbour's pin
set block [[ord::get_db_block] findInst u_pcd]
set faults 0
set joined 0
foreach iterm [$block getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  set name [$mterm getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts "FAIL $name: no net in the test top"
    incr faults
    continue
  }
  set others {}
  foreach other [$net getITerms] {
    if {[$other getInst] ne $block} { lappend others $other }
  }
  if {[llength $others] != 1} {
    puts "FAIL $name: [llength $others] neighbour pins on net [$net getName]"
    incr faults
    continue
  }
  set other [lindex $others 0]
  set own_box [$iterm getBBox]
  set other_box [$other getBBox]
  set own_layer [[[lindex [$mterm getMPins] 0] getGeometry] getTechLayer]
  set other_layer [[[lindex [[$other getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set overlap_x [expr {min([$own_box xMax], [$other_box xMax]) - max([$own_box xMin], [$other_box xMin])}]
  set overlap_y [expr {min([$own_box yMax], [$other_box yMax]) - max([$own_box yMin], [$other_box yMin])}]
  set touch [expr {$overlap_x >= 0 && $overlap_y >= 0 && ($overlap_x > 0 || $overlap_y > 0)}]
  if {!$touch || [$own_layer getName] ne [$other_layer getName]} {
    set place [format "(%.3f %.3f %.3f %.3f)" {*}[lmap v [list [$own_box xMin] [$own_box yMin] [$own_box xMax] [$own_box yMax]] {expr {$v / 1000.0}}]]
    set there [format "(%.3f %.3f %.3f %.3f)" {*}[lmap v [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]] {expr {$v / 1000.0}}]]
    puts "FAIL $name: [$own_layer getName] $place does not meet [[$other getInst] getName] [$other_layer getName] $there"
    incr faults
  } else {
    incr joined
  }
}
puts "abutment: $joined pins meet their neighbour's pin, $faults do not"

# Outlines abut without overlap
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach a $boxes {
  foreach b $boxes {
    if {[lindex $a 0] >= [lindex $b 0]} { continue }
    set dx [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    set dy [expr {min([lindex $a 4], [lindex $b 4]) - max([lindex $a 2], [lindex $b 2])}]
    if {$dx > 0 && $dy > 0} {
      puts "FAIL [lindex $a 0] overlaps [lindex $b 0]"
      incr faults
    }
  }
}
puts "test top: [llength $boxes] instances"
if {$faults == 0} { puts "TEST TOP PASS" } else { puts "TEST TOP FAIL $faults" }
