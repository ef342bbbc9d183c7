add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Cell rails on M1 and M2 and a mesh on M8 and M9, joined by via stacks from M2 to M9. The stacks keep to two cuts
# in width so that they leave the signal layers between nearly whole.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M8 straps
# M8 runs along the rails, and a strap over a rail of the other supply would block the stacks of that rail. The M8
# straps therefore lie midway between two rails. They are 0.06 um wide, because the M8 pads of the rail stacks on
# either side then keep 0.045 um from them, where 0.08 um left 0.035 um against the 0.04 um spacing rule. A VDD
# and a VSS strap follow every 16 rows.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set m8_width 0.06
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {8 * 0.27 - $m8_width}] -pitch [expr {16 * 0.27}] \
  -offset [expr {0.135 - $m8_width / 2}] -starts_with POWER

# M9 straps
# The rows in a channel between two macros reach no other rail, so every channel gets a VDD and VSS pair of its
# own, 4 um west of the macro on its east side. A second pair crosses the middle of each macro for its rails. Pairs
# closer than 6 um are merged, and the uniform pitch that results is about 20 um.
set core_left [ord::dbu_to_microns [$core_box xMin]]
set pair_width 1.2
set pair_gap 1.2
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend centres [expr {[ord::dbu_to_microns [$box xMin]] - 4.0}]
  lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pairs {}
foreach centre [lsort -real $centres] {
  if {[llength $pairs] && $centre - [lindex $pairs end] < 6.0} continue
  lappend pairs $centre
}
foreach centre $pairs {
  set offset [expr {$centre - $core_left - $pair_width - $pair_gap / 2}]
  add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_gap -pitch 1000 -offset $offset \
    -number_of_straps 1 -starts_with POWER
}
puts "pdn: [llength $pairs] pairs of M9 straps"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The M9 straps drop onto the macros' M4 rails.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} \
  -grid_over_pg_pins -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# M6 budget over the ring
# Over a row of 64x256 macros only M6 runs east to west, and the buses need about 540 of its 731 tracks. Every via
# stack on a macro rail takes two or three M6 tracks where it stands, so on every 64x256 macro the stacks are kept on
# every fourth pair of VDD and VSS rails and removed from the rest. With every other pair the first routed layout
# still left shorts on M6 over the macros. That leaves 32 of the 122 rails, each still fed at every M9 strap.
set macro_rails {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set origin_x [lindex [$inst getOrigin] 0]
  set origin_y [lindex [$inst getOrigin] 1]
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set mterm [[$inst getMaster] findMTerm $net_name]
    set rails {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend rails [list [expr {$origin_y + [$geometry yMin]}] [expr {$origin_y + [$geometry yMax]}]]
      }
    }
    set rails [lsort -integer -index 0 $rails]
    set index 0
    foreach rail $rails {
      if {$index % 4} {
        lappend macro_rails [list $net_name [$box xMin] [lindex $rail 0] [$box xMax] [lindex $rail 1]]
      }
      incr index
    }
  }
}
set stacks {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach rail $macro_rails {
        lassign $rail rail_net x0 y0 x1 y1
        if {$rail_net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set stacks "$x,$y" 1
          break
        }
      }
    }
  }
}
# The stack's landing pads on M5 to M8 go with its vias, or they would be left floating.
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni {M5 M6 M7 M8}} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[dict exists $stacks "$x,$y"]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "pdn: [dict size $stacks] via stacks ($removed vias and pads) taken off three of every four rail pairs of the 64x256 macros"
