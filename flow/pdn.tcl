# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and the platform's M5 and M6 straps, with M7 straps on top as the
# block's supply pins. The chip's M8 straps cross them, so the block is fed at each crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stacked V6 cuts at the default pitch stand 34 nm apart, against 45 nm in the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# M5 straps over each SRAM pick up its M4 supply rails and meet the core grid's M6.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) \
  -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Rows for the grid
# With RAIL_END_STRAPS the floorplan stops the rows short of the keep-outs. For the grid alone
# every row is lengthened again by that inset at both ends, at the core's edge too, so the rails
# run on past the last cell far enough for a strap pair and for the inner net's trimmed stretch.
proc lay_rows {rows inset} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach row $rows {
    lassign $row name site x y orient sites spacing
    odb::dbRow_create $block $name $site [expr {$x - $inset}] $y $orient HORIZONTAL \
      [expr {$sites + 2 * $inset / $spacing}] $spacing
  }
}

if {$::env(RAIL_END_STRAPS) ne ""} {
  set block [ord::get_db_block]
  set placement_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend placement_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
  }
  lay_rows $placement_rows $rail_end_inset
}

pdngen

# Straps at the rail ends
# A rail ends at an SRAM keep-out or at the core's edge, and runs on from its last strap by up to
# a strap pitch. A cell on that stretch draws its current through the bare rail, which set the
# worst IR drop of release 2.0. With RAIL_END_STRAPS the grid is laid again with a pair of M5
# straps just inside every rail end, unless a pair of the grid already stands there. The via at a
# rail's end needs 0.108 um of rail beyond its strap.
if {$::env(RAIL_END_STRAPS) ne ""} {
  set core_box [[ord::get_db_block] getCoreArea]
  set rail_ends [dict create]
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set rail_ends [$sbox xMin] west
        dict set rail_ends [$sbox xMax] east
      }
    }
  }
  pdngen -ripup

  # A pair of the grid that stands in the way moves the new pair on past it, or serves itself
  # where the inner net's rail, trimmed back to its strap below, still covers the rows. The
  # grid's pairs start 0.24 um into the core (the first strap's centre at the offset of 0.3 um)
  # and repeat every 5.4 um.
  set end_gap [dbu 0.108]
  set pair_width [dbu 0.312]
  set clearance [dbu 0.072]
  set inner_trim [expr {$pair_width - [dbu 0.12]}]
  set pitch [dbu 5.4]
  set first_pair [expr {[$core_box xMin] + [dbu 0.24]}]
  dict for {x side} $rail_ends {
    set inward [expr {$side eq "west" ? 1 : -1}]
    set near [expr {$side eq "west" ? $x + $end_gap : $x - $end_gap - $pair_width}]
    set grid_start [expr {$first_pair + $pitch * round(($near - $first_pair) / double($pitch))}]
    set offset [expr {$inward * ($grid_start - $near)}]
    if {$offset >= 0 && $offset + $inner_trim <= $rail_end_inset} {
      continue
    }
    set pair_start $near
    if {abs($grid_start - $near) < $pair_width + $clearance} {
      if {$offset > 0} {
        continue
      }
      set pair_start [expr {$grid_start + $inward * ($pair_width + $clearance)}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 2 \
      -offset [microns [expr {$pair_start + [dbu 0.06] - [$core_box xMin]}]] -allow_out_of_core
  }
  file delete $::env(FLOORPLAN_DIR)/failed_vias.rpt
  pdngen -failed_via_report $::env(FLOORPLAN_DIR)/failed_vias.rpt
  lay_rows $placement_rows 0

  # Rails trimmed to their straps
  # pdngen cuts both nets' rails at the same x, so the rails of the pair's inner net run on past
  # their strap by the outer strap and the spacing. Every M1 and M2 rail is cut back to 0.108 um
  # past the strap of its last via stack, and its M1 to M2 via array is laid again to fit.
  set strap_reach [dbu [expr {0.06 + 0.108}]]
  set trimmed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set rails [dict create]
      set arrays [dict create]
      set stacks [dict create]
      foreach sbox [$swire getWires] {
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom eq "M2"} {
            dict lappend stacks $y [lindex [$sbox getViaXY] 0]
          } elseif {$bottom eq "M1" && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
            dict lappend arrays $y [list $sbox [lindex [$sbox getViaXY] 0]]
          }
        } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
          dict lappend rails $y $sbox
        }
      }
      dict for {y pieces} $rails {
        foreach sbox $pieces {
          set x0 [$sbox xMin]
          set x1 [$sbox xMax]
          set centres [lmap x [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}] {
            expr {$x > $x0 && $x < $x1 ? $x : [continue]}}]
          if {[llength $centres] == 0} {
            continue
          }
          set new_x0 [expr {max($x0, [tcl::mathfunc::min {*}$centres] - $strap_reach)}]
          set new_x1 [expr {min($x1, [tcl::mathfunc::max {*}$centres] + $strap_reach)}]
          if {$new_x0 == $x0 && $new_x1 == $x1} {
            continue
          }
          set layer [$sbox getTechLayer]
          set y0 [$sbox yMin]
          set y1 [$sbox yMax]
          odb::dbSBox_destroy $sbox
          odb::dbSBox_create $swire $layer $new_x0 $y0 $new_x1 $y1 FOLLOWPIN
          incr trimmed
          if {[$layer getName] ne "M1"} {
            continue
          }
          foreach entry [expr {[dict exists $arrays $y] ? [dict get $arrays $y] : {}}] {
            lassign $entry array via_x
            if {$via_x < $x0 || $via_x > $x1} {
              continue
            }
            set via [$array getBlockVia]
            set via_y [lindex [$array getViaXY] 1]
            set params [$via getViaParams]
            set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
            set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
            set length [expr {$new_x1 - $new_x0}]
            set cuts [expr {($length - 1 - 2 * $enclosure + [$params getXCutSpacing]) / $cut_pitch}]
            $params setNumCutCols $cuts
            set name [format "via1_2_%d_%d_%d_%d_%d_%d" $length [expr {$y1 - $y0}] \
              [$params getNumCutRows] $cuts $cut_pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
            set new_via [$block findVia $name]
            if {$new_via eq "NULL"} {
              set new_via [odb::dbVia_create $block $name]
              $new_via setViaGenerateRule [$via getViaGenerateRule]
              $new_via setViaParams $params
            }
            odb::dbSBox_destroy $array
            odb::dbSBox_create $swire $new_via [expr {($new_x0 + $new_x1) / 2}] $via_y FOLLOWPIN
          }
        }
      }
    }
  }
  note "Rail ends: $trimmed M1 and M2 rails trimmed to their straps"
}
