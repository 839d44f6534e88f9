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

  # A pair of the grid that stands in the way moves the new pair on past it, or serves itself.
  # The grid's pairs start 0.24 um into the core (the first strap's centre at the offset of
  # 0.3 um) and repeat every 5.4 um.
  set end_gap [dbu 0.108]
  set pair_width [dbu 0.312]
  set clearance [dbu 0.072]
  set pitch [dbu 5.4]
  set first_pair [expr {[$core_box xMin] + [dbu 0.24]}]
  dict for {x side} $rail_ends {
    set inward [expr {$side eq "west" ? 1 : -1}]
    set near [expr {$side eq "west" ? $x + $end_gap : $x - $end_gap - $pair_width}]
    set grid_start [expr {$first_pair + $pitch * round(($near - $first_pair) / double($pitch))}]
    set offset [expr {$inward * ($grid_start - $near)}]
    if {$offset >= 0 && $offset <= [dbu 0.2]} {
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
      -offset [microns [expr {$pair_start + [dbu 0.06] - [$core_box xMin]}]]
  }
  file delete $::env(FLOORPLAN_DIR)/failed_vias.rpt
  pdngen -failed_via_report $::env(FLOORPLAN_DIR)/failed_vias.rpt
}
