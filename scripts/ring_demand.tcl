source flow/setup.tcl
set stage $::env(FLOW_STAGE)
set out $::env(FLOW_DEMAND)
file mkdir $out
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {value} { ord::microns_to_dbu $value }

# ring rows
set row_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^u_depth_ring\.u_row(\d)_col(\d)\.u_macro$} [$inst getName] -> row column]} continue
  set box [$inst getBBox]
  dict set macro_boxes $row $column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $row_boxes $row]} {
    lassign [dict get $row_boxes $row] y0 y1
    dict set row_boxes $row [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set row_boxes $row [list [$box yMin] [$box yMax]]
  }
}
if {[dict size $row_boxes] != 3} {
  error "found [dict size $row_boxes] ring rows instead of 3"
}
set ring_y0 [lindex [dict get $row_boxes 2] 0]
set ring_y1 [lindex [dict get $row_boxes 0] 1]

# cut lines
# A cut sits on the gcell boundary nearest to its place, so that the global routes crossing it are exactly the
# usage of one column of gcell edges.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc nearest_boundary {x} {
  global grid_x
  set best [lindex $grid_x 0]
  foreach boundary $grid_x {
    if {abs($boundary - $x) < abs($best - $x)} { set best $boundary }
  }
  return $best
}

set cuts {}
dict for {row columns} $macro_boxes {
  foreach column {3 6 9} {
    set x [expr {[lindex [dict get $columns $column] 0] + [dbu 2.0]}]
    lappend cuts [list $row "station $column" [nearest_boundary $x] M6 [dict get $columns $column]]
  }
  foreach column {1 4 7} {
    lassign [dict get $columns $column] x0 y0 x1 y1
    lappend cuts [list $row "middle $column" [nearest_boundary [expr {($x0 + $x1) / 2}]] M6 [dict get $columns $column]]
  }
  set region [$block findRegion row${row}_rowend]
  if {$region eq "NULL"} {
    error "region row${row}_rowend is missing"
  }
  set box [lindex [$region getBoundaries] 0]
  lassign [dict get $row_boxes $row] y0 y1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend cuts [list $row "row end" [nearest_boundary $x] {M2 M4 M6} [list [$box xMin] $y0 [$box xMax] $y1]]
}

# blocking shapes
# Every special net shape, via enclosures included, and every obstruction or pin of a cell or macro in the ring
# rows is gathered per layer as {x0 y0 x1 y1 kind}.
set shapes [dict create]
proc add_shape {layer x0 y0 x1 y1 kind} {
  global shapes ring_y0 ring_y1
  if {$y1 < $ring_y0 || $y0 > $ring_y1} return
  dict lappend shapes $layer [list $x0 $y0 $x1 $y1 $kind]
}
set counted_layers {M2 M4 M6}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMax] < $ring_y0 || [$sbox yMin] > $ring_y1} continue
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $counted_layers} {
          add_shape $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ni $counted_layers && $top ni $counted_layers} continue
      foreach shape [$sbox getViaBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $counted_layers} {
          add_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] supply
        }
      }
    }
  }
}

# Cells stand unrotated or flipped, which is all that rows allow.
proc place_box {inst box} {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "[$inst getName] stands in orientation [$inst getOrient]" }
  }
  return [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] \
    [expr {[$bbox yMin] + $y1}]]
}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {[$bbox yMax] < $ring_y0 || [$bbox yMin] > $ring_y1} continue
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $counted_layers} { add_shape $layer {*}[place_box $inst $box] $kind }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in $counted_layers} { add_shape $layer {*}[place_box $inst $box] $kind }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $counted_layers} {
    add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
  }
}

# tracks
# A track is taken at a cut where a wire on it would touch a shape that spans the cut, or come closer than the
# layer's spacing. Over a macro the tracks free along the macro's whole width are counted as well, since only
# those let a wire cross it without leaving M6.
proc tracks_taken {layer tracks x0 x1} {
  global shapes tech
  set tech_layer [$tech findLayer $layer]
  set reach [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set taken [dict create]
  if {![dict exists $shapes $layer]} { return $taken }
  foreach shape [dict get $shapes $layer] {
    lassign $shape sx0 sy0 sx1 sy1 kind
    if {$sx1 < $x0 || $sx0 > $x1} continue
    foreach y $tracks {
      if {$y > $sy0 - $reach && $y < $sy1 + $reach && ![dict exists $taken $y]} {
        dict set taken $y $kind
      }
    }
  }
  return $taken
}

set capacity_file [open $out/capacity_$stage.tsv w]
puts $capacity_file [join {row cut x_um layer tracks supply macro cell blockage free through_free soft_blockages \
  router_capacity router_usage} "\t"]
foreach cut $cuts {
  lassign $cut row name x layers place
  lassign [dict get $row_boxes $row] y0 y1
  set column [expr {[lsearch -exact $grid_x $x] - 1}]
  set soft 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMax] > $y0 && [$box yMin] < $y1} { incr soft }
  }
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set tracks {}
    foreach y [[$block findTrackGrid $tech_layer] getGridY] {
      if {$y >= $y0 && $y <= $y1} { lappend tracks $y }
    }
    set taken [tracks_taken $layer $tracks $x $x]
    set counts [dict create supply 0 macro 0 cell 0 blockage 0]
    dict for {y kind} $taken { dict incr counts $kind }
    set through_free ""
    if {$name ne "row end"} {
      set along [tracks_taken $layer $tracks [lindex $place 0] [lindex $place 2]]
      set through_free [expr {[llength $tracks] - [dict size $along]}]
    }
    set capacity 0
    set usage 0
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set centre [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
      if {$centre < $y0 || $centre > $y1} continue
      set capacity [expr {$capacity + [$grid getCapacity $tech_layer $column $j]}]
      set usage [expr {$usage + [$grid getUsage $tech_layer $column $j]}]
    }
    puts $capacity_file [join [list $row $name [format %.3f [um $x]] $layer [llength $tracks] \
      [dict get $counts supply] [dict get $counts macro] [dict get $counts cell] [dict get $counts blockage] \
      [expr {[llength $tracks] - [dict size $taken]}] $through_free $soft [format %.0f $capacity] \
      [format %.0f $usage]] "\t"]
  }
}
close $capacity_file

# crossings
# Each wire piece on a row's east-west layers that spans a cut is one crossing. Global routes come as guides, one
# box per layer and run of gcells, and a net's boxes can overlap, so a net counts once per gcell row. Detailed routes
# are read from the wire encoding.
set crossings [dict create]
proc cross {net layer x0 x1 y} {
  global cuts crossings row_boxes
  if {$x0 > $x1} { lassign [list $x0 $x1] x1 x0 }
  foreach cut $cuts {
    lassign $cut row name x layers
    if {$x0 >= $x || $x1 <= $x || $layer ni $layers} continue
    lassign [dict get $row_boxes $row] y0 y1
    if {$y < $y0 || $y > $y1} continue
    dict set crossings [list $row $name $layer [$net getName]] $y 1
  }
}

# A guide of a routing layer from M2 to M7 uses the gcell edges between the gcells it joins along the layer's
# direction. The edge from gcell (i, j) to its east or north neighbour is kept under "layer i j", as the router keeps
# its usage.
set gcell_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
proc guide_edges {tech_layer box} {
  global gcell_step grid_x grid_y
  set level [$tech_layer getRoutingLevel]
  if {$level < 2 || $level > 7} { return {} }
  set i0 [expr {[$box xMin] / $gcell_step}]
  set i1 [expr {min(([$box xMax] + $gcell_step / 2) / $gcell_step, [llength $grid_x])}]
  set j0 [expr {[$box yMin] / $gcell_step}]
  set j1 [expr {min(([$box yMax] + $gcell_step / 2) / $gcell_step, [llength $grid_y])}]
  set name [$tech_layer getName]
  set edges {}
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    for {set j $j0} {$j < $j1} {incr j} {
      for {set i $i0} {$i < $i1 - 1} {incr i} { lappend edges "$name $i $j" }
    }
  } else {
    for {set i $i0} {$i < $i1} {incr i} {
      for {set j $j0} {$j < $j1 - 1} {incr j} { lappend edges "$name $i $j" }
    }
  }
  return $edges
}

set wire_usage [dict create]
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$stage eq "groute"} {
    set guides [$net getGuides]
    if {![llength $guides] && [$net getITermCount] + [$net getBTermCount] > 1} { incr unguided }
    set edges [dict create]
    foreach guide $guides {
      set tech_layer [$guide getLayer]
      set layer [$tech_layer getName]
      set box [$guide getBox]
      if {[$box yMax] > $ring_y0 && [$box yMin] < $ring_y1} {
        foreach edge [guide_edges $tech_layer $box] { dict set edges $edge 1 }
      }
      if {$layer ni $counted_layers} continue
      cross $net $layer [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach edge [dict keys $edges] { dict incr wire_usage $edge }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} { incr unguided }
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $previous] && [lindex $previous 1] == $y && [lindex $previous 0] != $x} {
        cross $net [[$decoder getLayer] getName] [lindex $previous 0] $x $y
      }
      set previous [list $x $y]
    }
  }
  odb::delete_dbWireDecoder $decoder
}
puts "demand: $unguided nets of two or more pins have no [expr {$stage eq {groute} ? {guides} : {wires}}]"

set crossing_file [open $out/crossings_$stage.tsv w]
puts $crossing_file [join {row cut layer net wires} "\t"]
set crossed [dict create]
dict for {key rows} $crossings {
  puts $crossing_file [join [concat $key [dict size $rows]] "\t"]
  dict set crossed [lindex $key 3] 1
}
close $crossing_file

# ends of the crossing nets
# Buffers and the unnamed logic of the top level are traced through, so that each net is told by the registers,
# macros, named cells and ports at the two ends of its cone. A trace stops after 60 cells or 16 ends, which is
# enough to tell a net's unit and bus.
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]} { return 0 }
  return [expr {![string match u_*.* [$inst getName]] || [regexp {^u_depth_ring\.[^.]+$} [$inst getName]]}]
}

proc cone_ends {net direction} {
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  set ends {}
  set cells 0
  while {[llength $queue] && $cells < 60 && [llength $ends] < 16} {
    set queue [lassign $queue current]
    if {$direction eq "back"} {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend ends "PIN/[$bterm getName]" }
      }
    } else {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ends "PIN/[$bterm getName]" }
      }
    }
    foreach iterm [$current getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "back") != $output} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      if {![passes_through $inst]} {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      incr cells
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $output} continue
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return [lsort -unique $ends]
}

set net_file [open $out/nets_$stage.tsv w]
puts $net_file [join {net type x0 y0 x1 y1 sources sinks} "\t"]
foreach name [dict keys $crossed] {
  set net [$block findNet $name]
  set box [$net getTermBBox]
  puts $net_file [join [list $name [$net getSigType] [format %.2f [um [$box xMin]]] [format %.2f [um [$box yMin]]] \
    [format %.2f [um [$box xMax]]] [format %.2f [um [$box yMax]]] [join [cone_ends $net back] " "] \
    [join [cone_ends $net forward] " "]] "\t"]
}
close $net_file

# gcells over the ring
# The router counts the tracks that obstructions take as used, so the blocked share of an edge is its usage less the
# guides that cross it. Each layer is judged by its guides over the tracks left free, and a gcell by its worst layer,
# then by all its guides over all its free tracks.
if {$stage eq "groute"} {
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
      lappend layers $layer
    }
  }
  set ratios {}
  set ring_x0 [lindex [dict get $macro_boxes 0 0] 0]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set gy0 [lindex $grid_y $j]
    set gy1 [lindex $grid_y [expr {$j + 1}]]
    set inside 0
    dict for {row span} $row_boxes {
      if {$gy0 >= [lindex $span 0] && $gy1 <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} continue
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
      if {[lindex $grid_x $i] < $ring_x0} continue
      set worst 0.0
      set all_wires 0
      set all_free 0
      set cells {}
      foreach layer $layers {
        set capacity [expr {round([$grid getCapacity $layer $i $j])}]
        set usage [expr {round([$grid getUsage $layer $i $j])}]
        set key "[$layer getName] $i $j"
        set wires [expr {[dict exists $wire_usage $key] ? [dict get $wire_usage $key] : 0}]
        set free [expr {$capacity - max(0, $usage - $wires)}]
        lappend cells "[$layer getName]=$wires/$free/$capacity"
        incr all_wires $wires
        incr all_free [expr {max(0, $free)}]
        if {$free > 0} {
          set worst [expr {max($worst, double($wires) / $free)}]
        } elseif {$wires > 0} {
          set worst [expr {max($worst, 100.0)}]
        }
      }
      set load [expr {$all_free ? double($all_wires) / $all_free : 0.0}]
      lappend ratios [list $worst $load [format %.2f [um [lindex $grid_x $i]]] [format %.2f [um $gy0]] $cells]
    }
  }
  set gcell_file [open $out/gcells.tsv w]
  puts $gcell_file [join {worst load x_um y_um layers} "\t"]
  set ranked [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $ratios]]
  foreach entry $ranked {
    if {[lindex $entry 0] < 0.9} break
    lassign $entry worst load x y cells
    puts $gcell_file [join [list [format %.3f $worst] [format %.3f $load] $x $y [join $cells " "]] "\t"]
  }
  close $gcell_file
  set over 0
  set full 0
  foreach entry $ratios {
    if {[lindex $entry 0] > 1.0} { incr over }
    if {[lindex $entry 0] >= 1.0} { incr full }
  }
  puts "demand: of [llength $ratios] gcells over the ring rows, $full have a layer with every free track used"
  puts "demand: $over gcells over the ring rows have a layer over its free tracks"
}
