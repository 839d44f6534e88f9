source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out_dir $::env(FLOORPLAN_DIR)
set summary [open $out_dir/floorplan.txt w]

# Area from the netlist
# Flops count as their scan twins, since they are swapped before placement.
set cell_area 0
set macro_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
note [format "Netlist: %d cells, %.1f um2 with scan twins; macros %.1f um2" \
  $cell_count $cell_area $macro_area]

# Outline
# The die is exactly ASPECT:1 and the core is inset by the same margin on all sides. The
# SRAMs stand flush with both long edges and their pins must meet the M4 tracks, so the core
# height is a whole number of M4 pitches as well as rows; the margin then tunes the width.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set m4 [$tech findLayer M4]
set m4_pitch [$m4 getPitch]
set row_step 1
while {($row_step * $row_height) % $m4_pitch != 0} {
  incr row_step
}

if {$::env(DIE_HEIGHT) ne "" && $::env(CORE_MARGIN) ne ""} {
  set die_height [dbu $::env(DIE_HEIGHT)]
  set margin [dbu $::env(CORE_MARGIN)]
  set rows [expr {($die_height - 2 * $margin) / $row_height}]
  if {$rows * $row_height + 2 * $margin != $die_height || $margin % $row_height != 0} {
    stage_fail "DIE_HEIGHT and CORE_MARGIN do not give whole rows"
  }
  note "Outline fixed by DIE_HEIGHT $::env(DIE_HEIGHT) and CORE_MARGIN $::env(CORE_MARGIN)"
} else {
  set min_rows [expr {int(ceil([dbu $::env(CORE_HEIGHT_MIN)] / double($row_height)))}]
  set min_rows [expr {$row_step * int(ceil($min_rows / double($row_step)))}]
  set min_margin_rows [expr {int(ceil([dbu $::env(CORE_MARGIN_MIN)] / double($row_height)))}]
  set target [expr {($cell_area + $macro_area) / $utilization}]
  set best ""
  for {set rows $min_rows} {$rows <= $min_rows + 20 * $row_step} {incr rows $row_step} {
    for {set k $min_margin_rows} {$k < $min_margin_rows + 2 * $row_step} {incr k} {
      set margin_um [microns [expr {$k * $row_height}]]
      set core_height_um [microns [expr {$rows * $row_height}]]
      set core_width_um [expr {$aspect * ($core_height_um + 2 * $margin_um) - 2 * $margin_um}]
      set core_area_um [expr {$core_width_um * $core_height_um}]
      set die_area_um [expr {($core_width_um + 2 * $margin_um) * ($core_height_um + 2 * $margin_um)}]

      # Within half a point of the target the smaller die wins, else the nearer utilization
      set miss [expr {abs($core_area_um - $target) / $target}]
      set score [expr {$miss <= 0.005 ? $die_area_um : 1e9 * $miss}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $rows $k]
      }
    }
  }
  lassign $best score rows margin_rows
  set margin [expr {$margin_rows * $row_height}]
  set die_height [expr {$rows * $row_height + 2 * $margin}]
}
# A derivative strip gives its die width, which then overrides the aspect ratio
if {$::env(DIE_WIDTH) ne ""} {
  set die_width [dbu $::env(DIE_WIDTH)]
} else {
  set die_width [expr {$aspect * $die_height}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
if {$core_width % $site_width != 0} {
  stage_fail "core width [microns $core_width] um is not a whole number of sites"
}
if {$core_height < [dbu $::env(CORE_HEIGHT_MIN)]} {
  stage_fail "core height [microns $core_height] um is under $::env(CORE_HEIGHT_MIN) um"
}
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]
note [format "Die %.3f x %.3f um, core %.3f x %.3f um (%d rows), margin %.3f um" \
  [microns $die_width] [microns $die_height] [microns $core_width] [microns $core_height] \
  $rows [microns $margin]]
note [format "Utilization %.2f%% of the core, cells and macros" $core_utilization]
note "To hold this outline, set DIE_HEIGHT = [microns $die_height] and CORE_MARGIN = [microns $margin]"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
                [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
set core [$block getCoreArea]
if {[llength [$block getRows]] != $rows || [$core dx] != $core_width || [$core dy] != $core_height} {
  stage_fail "rows do not fill the planned core"
}

# Tracks
# The platform's M4 tracks start from the die corner; we move them onto the SRAM pins.
source $platform/openRoad/make_tracks.tcl
set sram_pin [[[ord::get_db] findMaster [lindex $::env(SRAM_MACROS) 0]] findMTerm {rd_out[0]}]
set pin_box [lindex [[lindex [$sram_pin getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternX 0] x_origin x_count x_step
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [microns $x_origin] -x_pitch [microns $x_step] \
  -y_offset [microns [expr {($margin + $pin_centre) % $m4_pitch}]] -y_pitch [microns $m4_pitch]

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Regions along the strip
# REGION_EDGES are given for a 351 um core and scale with the real width. The capture region
# is the exception: its east edge follows from the SRAM columns below.
set edges $::env(REGION_EDGES)
set scale [expr {[microns $core_width] / double([lindex $edges end])}]
proc region_x {index} {
  global edges scale core capture_end
  if {$index == 1} {
    return $capture_end
  }
  return [expr {[$core xMin] + [dbu [expr {[lindex $edges $index] * $scale}]]}]
}
proc on_site {x} {
  global core site_width
  return [expr {[$core xMin] + $site_width * int(floor(($x - [$core xMin]) / double($site_width)))}]
}
proc up_to_site {x} {
  global site_width
  return [on_site [expr {$x + $site_width - 1}]]
}

# SRAM columns
set ram_width [[[ord::get_db] findMaster [lindex $::env(SRAM_MACROS) 0]] getWidth]
set channel [dbu $::env(PIN_CHANNEL)]
set halo [dbu $::env(MACRO_HALO)]
if {$::env(SRAM_PLAN) eq "wide"} {
  # One SRAM per pulse buffer slot, face to face around the pin channel: slot 0 mirrored against
  # the west edge, slot 1 at R0. The channel takes the write data of both and their read
  # registers. The code library stands at the west end of the correlator, mirrored so that its
  # pins face the lanes.
  set slot_x [dict create \
    0 [list [$core xMin] MY] \
    1 [list [up_to_site [expr {[$core xMin] + $ram_width + $channel}]] R0]]
  set capture_end [expr {[lindex [dict get $slot_x 1] 0] + $ram_width}]
  if {$capture_end >= [region_x 2]} {
    stage_fail "the capture columns reach [microns $capture_end] um, into the timing recovery region"
  }
  set library_west [up_to_site [expr {[region_x 3] + $halo}]]
  set cor_gate_x [expr {($library_west + $ram_width + $halo + [region_x 4]) / 2}]
} else {
  # Capture holds four columns of pulse buffer, one per beat parity and half, slot 0 north and
  # slot 1 south. Each half is a face-to-face pair (MY then R0) around a pin channel that takes
  # that half's write data, so the west pair holds half 0 and the east pair half 1. The east pair
  # stands CAPTURE_STRIP east of the west one, and that placeable strip holds the framing inputs.
  # The code library pair stands back to back at the correlator's centre, each facing its own lanes.
  set pair_width [expr {2 * $ram_width + $channel}]
  set east_pair [up_to_site [expr {[$core xMin] + $pair_width + [dbu $::env(CAPTURE_STRIP)]}]]
  set capture_end [expr {$east_pair + $pair_width}]
  set column_x [dict create \
    0,0 [list [$core xMin] MY] \
    1,0 [list [expr {[$core xMin] + $ram_width + $channel}] R0] \
    0,1 [list $east_pair MY] \
    1,1 [list [expr {$east_pair + $ram_width + $channel}] R0]]
  foreach {key place} $column_x {
    if {[on_site [lindex $place 0]] != [lindex $place 0]} {
      stage_fail "SRAM column $key is off the site grid"
    }
  }
  if {$capture_end >= [region_x 2]} {
    stage_fail "the capture columns reach [microns $capture_end] um, into the timing recovery region"
  }

  set library_centre [expr {([region_x 3] + [region_x 4]) / 2}]
  set library_west [on_site [expr {$library_centre - $ram_width}]]
  set cor_gate_x $library_centre

  # The two library columns stand back to back, but not touching: the west one's M4 supply rails
  # end 0.048 um inside its edge, and wide M4 needs 0.072 um to the east one's obstruction.
  set library_gap [dbu 0.072]
  set library_east [on_site [expr {$library_west + $ram_width + $library_gap + $site_width - 1}]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set height [$master getHeight]
  if {$::env(SRAM_PLAN) eq "wide" && [regexp {u_buf_s([01])\.u_ram$} $name -> slot]} {
    lassign [dict get $slot_x $slot] x orient
    set y [expr {[$core yMax] - $height}]
  } elseif {$::env(SRAM_PLAN) eq "wide" && [regexp {u_lib\.u_ram$} $name]} {
    set x $library_west
    set orient MY
    set y [expr {[$core yMax] - $height}]
  } elseif {[regexp {u_buf_s([01])_p([01])_h([01])} $name -> slot parity half]} {
    lassign [dict get $column_x $parity,$half] x orient
    set y [expr {$slot == 0 ? [$core yMax] - $height : [$core yMin]}]
  } elseif {[regexp {u_lib_(lo|hi)} $name -> side]} {
    set x [expr {$side eq "lo" ? $library_west : $library_east}]
    set orient [expr {$side eq "lo" ? "R0" : "MY"}]
    set y [expr {[$core yMax] - $height}]
  } else {
    stage_fail "no place planned for macro $name"
  }
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    stage_fail "macro $name landed at [$box xMin] [$box yMin], not $x $y"
  }
  note [format "Macro %-40s %-3s at %9.3f %7.3f" $name $orient [microns $x] [microns $y]]
}
check_macros

# SRAM pins on the M4 tracks
# Every signal pin of every SRAM, in the north row and the south row alike, must sit on a track.
set m4_grid [$block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set on_track [dict create north 0 south 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set row [expr {[[$inst getBBox] yMax] == [$core yMax] ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $track_origin) % $track_step != 0} {
      stage_fail "pin [$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
    }
    dict incr on_track $row
  }
}
note "SRAM pins on M4 tracks: [dict get $on_track north] in the north row, [dict get $on_track south] in the south row"

# Strips between SRAMs
# Two SRAMs either abut (the stacked capture columns, the library pair) or leave a strip that
# rows can use. A strip narrower than MACRO_STRIP_MIN would be blocked whole and strand what
# should stand there, so the floorplan stops on one.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set abut_max [dbu $::env(MACRO_ABUT_MAX)]
set strip_min [dbu $::env(MACRO_STRIP_MIN)]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other == $inst} {
      continue
    }
    set gap ""
    if {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax] && [$obox xMin] >= [$box xMax]} {
      set gap [expr {[$obox xMin] - [$box xMax]}]
    } elseif {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax] && [$obox yMin] >= [$box yMax]} {
      set gap [expr {[$obox yMin] - [$box yMax]}]
    }
    if {$gap ne "" && $gap > $abut_max && $gap < $strip_min} {
      stage_fail [format "the strip between %s and %s is %.3f um, under %s um" \
        [$inst getName] [$other getName] [microns $gap] $::env(MACRO_STRIP_MIN)]
    }
  }
}

# Keep-outs
# Each SRAM gets a halo of placement blockage. A strip narrower than MACRO_STRIP_MIN between
# an SRAM and a core edge or another SRAM is blocked whole, because rows that short get no
# tap cell and would only hold stranded cells.
set halo [dbu $::env(MACRO_HALO)]
set widest_strip 0
foreach inst $macros {
  set box [$inst getBBox]
  set reach [dict create \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set obox [$other getBBox]
    set overlap_x [expr {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]}]
    set overlap_y [expr {[$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]}]
    if {$overlap_y && [$obox xMax] <= [$box xMin]} {
      dict set reach west [expr {min([dict get $reach west], [$box xMin] - [$obox xMax])}]
    }
    if {$overlap_y && [$obox xMin] >= [$box xMax]} {
      dict set reach east [expr {min([dict get $reach east], [$obox xMin] - [$box xMax])}]
    }
    if {$overlap_x && [$obox yMax] <= [$box yMin]} {
      dict set reach south [expr {min([dict get $reach south], [$box yMin] - [$obox yMax])}]
    }
    if {$overlap_x && [$obox yMin] >= [$box yMax]} {
      dict set reach north [expr {min([dict get $reach north], [$obox yMin] - [$box yMax])}]
    }
  }
  set keep [dict create]
  foreach side {west east south north} {
    set gap [dict get $reach $side]
    dict set keep $side [expr {$gap < $strip_min ? $gap : min($halo, $gap)}]
    if {$side in {south north} && $gap < $strip_min} {
      set widest_strip [expr {max($widest_strip, $gap)}]
    }
  }
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dict get $keep west]}] [expr {[$box yMin] - [dict get $keep south]}] \
    [expr {[$box xMax] + [dict get $keep east]}] [expr {[$box yMax] + [dict get $keep north]}]
}
note [format "Keep-outs: %.2f um halo, strips under %.1f um blocked whole" \
  [microns $halo] [microns $strip_min]]

# Tap cells
# With RAIL_END_STRAPS the rows stop short of each keep-out by the 0.192 um (strap and spacing)
# by which the power grid trims the inner net's rails at a strap pair, rounded up to whole sites,
# so that every cell still stands on both rails.
set rail_end_inset 0
if {$::env(RAIL_END_STRAPS) ne ""} {
  set rail_end_inset [expr {$site_width * int(ceil([dbu 0.192] / double($site_width)))}]
}
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [microns [expr {$halo + $rail_end_inset}]] \
  -halo_width_y [microns [expr {max($halo, $widest_strip)}]]

set taps 0
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    dict lappend tap_x [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    incr taps
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $tap_x [$box yMin]]} {
    foreach x [dict get $tap_x [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    odb::dbRow_destroy $row
    incr bare_rows
  }
}
note "Taps: $taps cells, $bare_rows row pieces without a tap removed"

# Pins
# North: the sample stream over the capture region, each half of tdata over the pair that
# stores it, the framing bits over the strip between the pairs, and pulse_present above the
# capture gate. South: clk_smp at the midpoint and the report port under the report unit.
# East: the register port, resets, the other clocks and scan.
set pin_layer_ns M5
set pin_layer_ew M4

# Capture gate
# Its sinks are the capture data path by the SRAMs and the slot records, shadow and counters,
# which placement pulls east towards their loads in the later regions. The gate therefore takes
# the trunk on the centre line just east of the capture columns, between the two groups.
set capture_gate_x [on_site [expr {$capture_end + $halo + [dbu 1.0]}]]
set capture_gate_y [$core yCenter]

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}
proc span {side from to} {
  return "$side:[format %.3f [microns $from]]-[format %.3f [microns $to]]"
}

# Pins of a reference layout
# A speed grade or a derivative keeps release 1.0's pin sides and order, so with PIN_DEF set every
# signal pin is copied box for box from that DEF instead of being placed again. On a shorter die,
# pins west of the old midpoint keep their place, pins east of it and on the east edge keep their
# distance from the east edge, and a pin within 0.1 um of the old midpoint moves to the new one.
proc reference_pins {def_file} {
  global die_width
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]
      || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
    stage_fail "$def_file has no units, no die area or no PINS section"
  }
  set scale [expr {[[ord::get_db_block] getDbUnitsPerMicron] / $def_units}]
  set old_width [expr {($die_x1 - $die_x0) * $scale}]
  set shift [expr {$die_width - $old_width}]
  set ::pin_shift $shift
  if {$shift % 2 != 0} {
    stage_fail "the die is [microns [expr {abs($shift)}]] um shorter than in $def_file, an odd number of units"
  }
  set pins [dict create]
  foreach statement [split $section ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [string match "*+ SPECIAL*" $statement]} {
      continue
    }
    if {![regexp {^-\s+(\S+)} $statement -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2]
        || ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> px py orient]} {
      stage_fail "unreadable pin in $def_file: [string range $statement 0 80]"
    }
    set corners {}
    foreach {x y} [list $x1 $y1 $x2 $y2] {
      switch -- $orient {
        N {lappend corners $x $y}
        W {lappend corners [expr {-$y}] $x}
        S {lappend corners [expr {-$x}] [expr {-$y}]}
        E {lappend corners $y [expr {-$x}]}
        FN {lappend corners [expr {-$x}] $y}
        FW {lappend corners [expr {-$y}] [expr {-$x}]}
        FS {lappend corners $x [expr {-$y}]}
        FE {lappend corners $y $x}
        default {stage_fail "pin $name in $def_file has orientation $orient"}
      }
    }
    lassign $corners ax ay bx by
    set x_min [expr {($px + min($ax, $bx)) * $scale}]
    set x_max [expr {($px + max($ax, $bx)) * $scale}]
    set centre2 [expr {$x_min + $x_max}]
    set move [expr {abs($centre2 - $old_width) <= [dbu 0.2] ? $shift / 2 : $centre2 > $old_width ? $shift : 0}]
    set y_min [expr {($py + min($ay, $by)) * $scale}]
    set y_max [expr {($py + max($ay, $by)) * $scale}]
    dict set pins $name [list $layer [expr {$x_min + $move}] $y_min [expr {$x_max + $move}] $y_max]
    lappend ::reference_order([edge_of $x_min $y_min $x_max $y_max $old_width \
      [expr {($die_y1 - $die_y0) * $scale}]]) [list $name [expr {$x_min + $y_min}]]
  }
  return $pins
}

proc edge_of {x_min y_min x_max y_max width height} {
  return [expr {$y_max == $height ? "north" : $y_min == 0 ? "south" : $x_max == $width ? "east" : "west"}]
}

if {$::env(PIN_DEF) ne ""} {
  set reference [reference_pins $::env(PIN_DEF)]
  set tech [[ord::get_db] getTech]
  set copied 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $reference $name]} {
      stage_fail "pin $name is not in $::env(PIN_DEF)"
    }
    lassign [dict get $reference $name] layer x1 y1 x2 y2
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
      set bpin [odb::dbBPin_create $bterm]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr copied
  }
  if {$copied != [dict size $reference]} {
    stage_fail "$copied pins copied, $::env(PIN_DEF) has [dict size $reference]"
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set placed [list [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$placed ne [dict get $reference $name]} {
      stage_fail "pin $name stands at $placed, not at [dict get $reference $name] of $::env(PIN_DEF)"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend placed_order([edge_of [$box xMin] [$box yMin] [$box xMax] [$box yMax] $die_width $die_height]) \
        [list [$bterm getName] [expr {[$box xMin] + [$box yMin]}]]
    }
  }
  foreach edge [array names ::reference_order] {
    set before [lmap pin [lsort -integer -index 1 $::reference_order($edge)] {lindex $pin 0}]
    set after [lmap pin [lsort -integer -index 1 [lindex [array get placed_order $edge] 1]] {lindex $pin 0}]
    if {$before ne $after} {
      stage_fail "the $edge edge's pin order differs from $::env(PIN_DEF)"
    }
  }
  note "Pins: $copied copied from $::env(PIN_DEF), moved by [microns $::pin_shift] um east of its midpoint, order kept"
} else {
  place_pin -pin_name clk_smp -layer $pin_layer_ns \
    -location [list [microns [expr {$die_width / 2}]] 0] -force_to_die_boundary
  place_pin -pin_name pulse_present -layer $pin_layer_ns \
    -location [list [microns $capture_gate_x] [microns $die_height]] -force_to_die_boundary

  set half_0 {}
  set half_1 {}
  foreach name [port_names s_axis_tdata*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit < 64} {
      lappend half_0 $name
    } else {
      lappend half_1 $name
    }
  }
  set_io_pin_constraint -pin_names $half_0 \
    -region [span top [$core xMin] [expr {[lindex [dict get $column_x 1,0] 0] + $ram_width}]]
  set_io_pin_constraint -pin_names $half_1 \
    -region [span top $east_pair [expr {$east_pair + $pair_width}]]
  set gap_west [expr {[lindex [dict get $column_x 1,0] 0] + $ram_width + $halo}]
  set gap_east [expr {$east_pair - $halo}]
  set_io_pin_constraint -pin_names {s_axis_tvalid s_axis_tlast} -region [span top $gap_west $gap_east]
  set_io_pin_constraint -pin_names [port_names rpt_*] \
    -region [span bottom [region_x 4] [$core xMax]]
  set east_ports [concat [port_names clk_reg] [port_names rst_*] [port_names reg_*] \
    [port_names scan_*]]
  set_io_pin_constraint -pin_names $east_ports -region right:*
  place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced] > 0} {
  stage_fail "pins left unplaced: [lrange $unplaced 0 9]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
note "Pins: [llength [$block getBTerms]] placed"

# Pin sides and layers
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [expr {[regexp {^(s_axis_|pulse_present)} $name] ? "north" :
                  [regexp {^(clk_smp|rpt_)} $name] ? "south" : "east"}]
  set layer [expr {$side eq "east" ? $pin_layer_ew : $pin_layer_ns}]
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set at [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
    east [expr {[$box xMax] == [$die xMax]}]]
  set pin_layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {![dict get $at $side] || $pin_layer ne $layer} {
    stage_fail "pin $name is on $pin_layer away from the $side edge, where the plan puts it on $layer"
  }
}
note "Pin sides and layers: north and south on $pin_layer_ns, east on $pin_layer_ew"

# Clock roots and regional gates
# The clk_smp root mux sits at the south midpoint by its pin, the clk_reg root mux by its pin
# on the east edge, the capture gate as planned above and each other regional gate at its
# region's centre. They are FIRM so that placement builds the regions around them.
proc free_spot {inst x y} {
  global block core site_width row_height
  set width [[$inst getMaster] getWidth]
  set reach [dbu 60]
  set nearby {}
  foreach blockage [$block getBlockages] {
    lappend nearby [$blockage getBBox]
  }
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isFixed] && $other != $inst && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach} {
      lappend nearby $box
    }
  }
  set first_row [expr {($y - [$core yMin]) / $row_height}]
  set best ""
  for {set step 0} {$step < 80} {incr step} {
    if {$best ne "" && $step * $row_height > [lindex $best 0]} {
      break
    }
    foreach row_index [lsort -unique [list [expr {$first_row + $step}] [expr {$first_row - $step}]]] {
      set cy [expr {[$core yMin] + $row_index * $row_height}]
      if {$cy < [$core yMin] || $cy + $row_height > [$core yMax]} {
        continue
      }
      set in_row [lmap box $nearby {
        expr {[$box yMin] < $cy + $row_height && $cy < [$box yMax] ? $box : [continue]}}]
      set candidates [list [on_site $x]]
      foreach box $in_row {
        lappend candidates [on_site [expr {[$box xMax] + $site_width - 1}]]
        lappend candidates [on_site [expr {[$box xMin] - $width}]]
      }
      foreach cx [lsort -integer -unique $candidates] {
        set cost [expr {abs($cx - $x) + $step * $row_height}]
        if {($best ne "" && $cost >= [lindex $best 0])
            || $cx < [$core xMin] || $cx + $width > [$core xMax]} {
          continue
        }
        set clear 1
        foreach box $in_row {
          if {$cx < [$box xMax] && [$box xMin] < $cx + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $cost $cx $cy $row_index]
        }
      }
    }
  }
  if {$best eq ""} {
    stage_fail "no free site near [microns $x] [microns $y] for [$inst getName]"
  }
  return [lrange $best 1 end]
}

proc fix_cell {inst x y} {
  lassign [free_spot $inst $x $y] cx cy row_index
  $inst setOrient [expr {$row_index % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  note [format "Clock cell %-36s %-26s at %9.3f %7.3f" \
    [$inst getName] [[$inst getMaster] getName] [microns $cx] [microns $cy]]
}

proc port_cells {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
}

proc pin_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst [port_cells clk_smp] {
  fix_cell $inst [lindex [pin_centre clk_smp] 0] [$core yMin]
}
foreach inst [port_cells clk_reg] {
  lassign [pin_centre clk_reg] pin_x pin_y
  fix_cell $inst [expr {[$core xMax] - 8 * $site_width}] $pin_y
}

# In the wide plan the capture columns end well west of pulse_present, and the capture gate keeps
# its place under that pin, since its enable path is the tightest one.
if {$::env(SRAM_PLAN) eq "wide"} {
  set capture_gate_x [lindex [pin_centre pulse_present] 0]
}
set gate_places [dict create \
  cap [list $capture_gate_x $capture_gate_y] \
  trec [list [expr {([region_x 1] + [region_x 2]) / 2}] [$core yCenter]] \
  slc [list [expr {([region_x 2] + [region_x 3]) / 2}] [$core yCenter]] \
  cor [list $cor_gate_x [$core yCenter]]]
dict for {region place} $gate_places {
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]]
          && [string match *u_gate_${region}* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $gates] != 1} {
    stage_fail "expected one clock gate for region $region, found [llength $gates]"
  }
  fix_cell [lindex $gates 0] {*}$place
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Rail ends and vias
# With RAIL_END_STRAPS the grid must have made every via it planned, and every M1 and M2 rail
# must end at most 0.108 um past the strap of its own last via stack (0.168 um from the stack's
# centre), with its M1 to M2 via array on it. Every row must lie on rails of both nets over its
# whole length, so that no cell or tap loses a supply.
if {$::env(RAIL_END_STRAPS) ne ""} {
  set failed_vias $out_dir/failed_vias.rpt
  if {[file exists $failed_vias] && [file size $failed_vias] > 0} {
    stage_fail "the power grid left out vias, see $failed_vias"
  }
  set strap_reach [dbu [expr {0.06 + 0.108}]]
  set longest 0
  set ends 0
  set rail_spans [dict create]
  foreach net_name {VDD VSS} {
    set rails [dict create]
    set arrays [dict create]
    set stacks [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom eq "M2"} {
            dict lappend stacks $y [list [$sbox xMin] [$sbox xMax] [lindex [$sbox getViaXY] 0]]
          } elseif {$bottom eq "M1"} {
            dict lappend arrays $y [list [$sbox xMin] [$sbox xMax]]
          }
        } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
          set layer [[$sbox getTechLayer] getName]
          dict lappend rails $y [list $layer [$sbox xMin] [$sbox xMax]]
          dict lappend rail_spans $layer,$y [list $net_name [$sbox xMin] [$sbox xMax]]
        }
      }
    }
    dict for {y pieces} $rails {
      foreach piece $pieces {
        lassign $piece layer x0 x1
        set where "the $net_name $layer rail at y = [microns $y] from [microns $x0] to [microns $x1] um"
        set inside [lmap stack [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}] {
          expr {[lindex $stack 0] >= $x0 && [lindex $stack 1] <= $x1 ? $stack : [continue]}}]
        if {[llength $inside] == 0} {
          stage_fail "$where has no via stack"
        }
        set first [lindex [lsort -integer -index 2 $inside] 0]
        set last [lindex [lsort -integer -index 2 $inside] end]
        if {[lindex $first 2] - $x0 > $strap_reach || $x1 - [lindex $last 2] > $strap_reach} {
          stage_fail [format "%s runs on %.3f um past its last via stack" $where \
            [microns [expr {max([lindex $first 0] - $x0, $x1 - [lindex $last 1])}]]]
        }
        set longest [expr {max($longest, [lindex $first 0] - $x0, $x1 - [lindex $last 1])}]
        incr ends 2
        if {$layer eq "M1"} {
          set arrays_on [lmap array [expr {[dict exists $arrays $y] ? [dict get $arrays $y] : {}}] {
            expr {[lindex $array 1] > $x0 && [lindex $array 0] < $x1 ? $array : [continue]}}]
          if {[llength $arrays_on] != 1 || [lindex $arrays_on 0 0] < $x0 || [lindex $arrays_on 0 1] > $x1} {
            stage_fail "$where does not hold exactly one M1 to M2 via array"
          }
        }
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach layer {M1 M2} {
      set nets {}
      foreach y [list [$box yMin] [$box yMax]] {
        set under [lmap span [expr {[dict exists $rail_spans $layer,$y] ? [dict get $rail_spans $layer,$y] : {}}] {
          expr {[lindex $span 1] <= [$box xMin] && [lindex $span 2] >= [$box xMax] ? [lindex $span 0] : [continue]}}]
        lappend nets [lindex $under 0]
      }
      if {[lsort $nets] ne {VDD VSS}} {
        stage_fail "row [$row getName] ([microns [$box xMin]] to [microns [$box xMax]] um) is not on $layer rails of both nets"
      }
    }
  }
  note [format "Rail ends: all %d within %.3f um of a via stack of their own net, every row on both rails, no via left out" \
    $ends [microns $longest]]
}

check_supplies 1

# The SRAM grid must reach every SRAM, the stacked capture columns across their 0.24 um gap too
foreach inst $macros {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      stage_fail "the power grid has no M4 to M5 via on $net_name over [$inst getName]"
    }
    dict set grid_vias [$inst getName] $net_name $vias
  }
}
set fewest [tcl::mathfunc::min {*}[lmap {name counts} $grid_vias {tcl::mathfunc::min {*}[dict values $counts]}]]
note "SRAM grid: every SRAM reached on VDD and VSS, at least $fewest M4 to M5 vias each"

# Regions for the later stages, in microns along the strip
set regions [open $out_dir/regions.txt w]
foreach name {cap trec slc cor rpt} from {0 1 2 3 4} to {1 2 3 4 5} {
  set x0 [expr {$from == 0 ? [$core xMin] : [region_x $from]}]
  set x1 [expr {$to == 5 ? [$core xMax] : [region_x $to]}]
  puts $regions [format "%s %.3f %.3f" $name [microns $x0] [microns $x1]]
}
close $regions

# Results
close $summary
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
