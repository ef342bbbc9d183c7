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
# A row whose rails reach a strap at one end only hangs from it, and the cells at its far end saw the worst drop of
# the die. So every row segment gets a VDD and VSS pair with both straps over its rails near each end, and further
# pairs wherever two stand more than 16 um apart over it. A pair also crosses the middle of each macro for its
# rails. A narrow channel, too narrow for two pairs, gets a VDD strap near each end and a VSS strap in its middle:
# with one pair in its middle, a 6.9 um channel's VDD rails reached 4 um beyond their strap, and clock leaf
# buffers at that end read 3.06% of drop (run 022).
set core_left [ord::dbu_to_microns [$core_box xMin]]
set pair_width 1.2
set pair_gap 1.2
set pair_half [expr {$pair_width + $pair_gap / 2}]
set pair_spacing 4.2
set pair_reach 16.0

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set segment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  if {$segment ni $segments} { lappend segments $segment }
}

set strap_step [expr {$pair_width + $pair_gap}]
set triple_half [expr {$pair_half + $strap_step / 2}]
set firsts {}
set lasts {}
set middles {}
set triples {}
foreach segment $segments {
  lassign $segment x0 x1
  set first [expr {$x0 + $pair_half + 0.4}]
  set last [expr {$x1 - $pair_half - 0.4}]
  if {$last - $first < $pair_spacing} {
    set middle [expr {($x0 + $x1) / 2}]
    if {$x1 - $x0 >= 2 * $triple_half + 0.8 && $middle ni $triples} { lappend triples $middle }
    lappend middles $middle
  } else {
    lappend firsts $first
    lappend lasts $last
  }
}
set crossings {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set width [ord::dbu_to_microns [$box getDX]]
  lappend crossings [expr {$x0 + $width / 2}]
}

# A triple is half a strap step wider on each side than a pair, and keeps that much more room.
proc pair_fits {centre pairs spacing} {
  global triples strap_step
  foreach pair $pairs {
    set room $spacing
    if {$pair in $triples} { set room [expr {$room + $strap_step / 2}] }
    if {$centre in $triples} { set room [expr {$room + $strap_step / 2}] }
    if {abs($pair - $centre) < $room} { return 0 }
  }
  return 1
}

# The narrow channels' triples go first, then the row ends, so that a macro's pair never displaces one. A triple
# also lies over the first or last rails of a wider segment that starts or ends with its channel. Where two segments
# start or end within a pair's spacing of each other, the start furthest east and the end furthest west are taken,
# because that pair lies over the rails of both. Otherwise the east strip's rows, which start 2.7 um east of their
# neighbours, get no VDD stack in their first 7.3 um.
set pairs {}
set ends [concat [lsort -real $triples] [lsort -real -decreasing $firsts] [lsort -real $lasts] [lsort -real $middles]]
foreach centre [concat $ends [lsort -real $crossings]] {
  if {[pair_fits $centre $pairs $pair_spacing]} { lappend pairs $centre }
}
foreach segment $segments {
  lassign $segment x0 x1
  set inside [list $x0]
  foreach pair [lsort -real $pairs] {
    if {$pair > $x0 && $pair < $x1} { lappend inside $pair }
  }
  lappend inside $x1
  for {set index 1} {$index < [llength $inside]} {incr index} {
    set left [lindex $inside [expr {$index - 1}]]
    set right [lindex $inside $index]
    set count [expr {int(ceil(($right - $left) / $pair_reach)) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
      set centre [expr {$left + $step * ($right - $left) / ($count + 1)}]
      if {[pair_fits $centre $pairs $pair_spacing]} { lappend pairs $centre }
    }
  }
}
set pairs [lsort -real $pairs]
foreach segment $segments {
  lassign $segment x0 x1
  set covered 0
  foreach pair $pairs {
    if {$pair - $pair_half >= $x0 && $pair + $pair_half <= $x1} { set covered 1 }
  }
  if {!$covered} { puts "pdn: no pair lies wholly over the rows from $x0 to $x1 um" }
}

# The offset of a strap is that of its centre line. A pair's VDD strap lies west of its centre, its VSS strap east;
# a triple is one set of three straps, VDD, VSS and VDD. Made as a pair and a lone VDD strap, the triple's VSS strap
# got via stacks only over its own channel's rows and was cut back to them, and the rows beyond, where it had taken
# the place of another pair, read 3.99% of drop on VSS (run 024). The grid generator refuses an offset whose straps'
# whole width from it would pass the core's east edge, so the last pair stands up to 0.2 um further west.
set core_width [ord::dbu_to_microns [$core_box dx]]
set offset_limit [expr {$core_width - 2 * $pair_width - $pair_gap}]
set triple_count 0
foreach centre $pairs {
  set offset [expr {min($centre - $core_left - $strap_step / 2, $offset_limit)}]
  if {$centre in $triples} {
    add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_gap -pitch 1000 \
      -offset [expr {$offset - $strap_step / 2}] -number_of_straps 1 -nets {VDD VSS VDD}
    incr triple_count
  } else {
    add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_gap -pitch 1000 -offset $offset \
      -number_of_straps 1 -starts_with POWER
  }
}
puts "pdn: [llength $pairs] sets of M9 straps, $triple_count of them triples"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The M9 straps drop onto the macros' M4 rails. Each macro draws several milliamperes through the few stacks on its
# rails, so a stack takes six columns of cuts, which the straps' width allows.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} \
  -grid_over_pg_pins -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 6 -cut_pitch 0.114

pdngen

# Each set's straps must all stand and run the core's whole height: the grid generator drops a strap or cuts it back
# to its last via stack without a message, and the rows beyond then hang from straps further away.
set m9_straps 0
set short_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      incr m9_straps
      if {[$sbox yMin] > [$core_box yMin] || [$sbox yMax] < [$core_box yMax]} {
        lappend short_straps "$net_name at x [ord::dbu_to_microns [$sbox xMin]] from y [ord::dbu_to_microns [$sbox yMin]]\
          to [ord::dbu_to_microns [$sbox yMax]]"
      }
    }
  }
}
set m9_expected [expr {2 * [llength $pairs] + $triple_count}]
if {$m9_straps != $m9_expected || [llength $short_straps]} {
  error "pdn: $m9_straps M9 straps for $m9_expected, short: [join $short_straps {; }]"
}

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
