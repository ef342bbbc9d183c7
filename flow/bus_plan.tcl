# ring bus plan
# Bit b of a ring row's write and read buses runs at the height of its prediction pin on the west edge, and its
# registers in the west pin column and in every station stand in the cell row at that height. A hop is then about
# as long as its stations are apart, and the routes of one bus run side by side over the macros. The row ends keep
# the order of the bits within their own boxes. The two source read stations stand the same way, the first in the
# channel between the second and third source macros and the second east of the fourth, bit b at the height that
# bit b of a ring row takes in its row.

proc ring_row_base {row} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_depth_ring\\W+u_row${row}_col0\\W+u_macro$" [$inst getName]]} {
      return [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    }
  }
  error "ring row $row has no macro in column 0"
}

proc source_base {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_source_buffer\W+u_buffer0_bank0\W+u_macro$} [$inst getName]]} {
      return [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    }
  }
  error "no source macro u_buffer0_bank0"
}

proc ring_bit_height {base bit} {
  expr {$base + 1.0 + ($bit + 0.5) * 44.8 / 256}
}

# registers of the planned bits, each with its row, bit and place
proc ring_bus_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_depth_ring\W+u_row(\d)_(station\d|rowend)\W+(wr_data_out|data_out)\W+(\d+)\W} $name -> row place \
        bus bit]} {
      regsub station $place channel place
      lappend registers [list $inst $row $bit "row${row}_$place"]
    } elseif {[regexp {^u_ingress\W+ring_wr_data\W+(\d+)\W} $name -> index]} {
      lappend registers [list $inst [expr {$index / 256}] [expr {$index % 256}] west]
    } elseif {[regexp {^u_source_buffer\W+u_src_station(\d)\W+data_out\W+(\d+)\W} $name -> station bit]} {
      lappend registers [list $inst source $bit source_station$station]
    }
  }
  return $registers
}

# each register at its bit's height, side by side from the west side of its box
# The west pin column has no box: its registers start beside the taps at the core's west edge.
proc place_ring_bus_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set core_y0 [$core yMin]
  set orients [dict create]
  foreach cell_row [$block getRows] {
    dict set orients [lindex [$cell_row getOrigin] 1] [$cell_row getOrient]
  }
  set bases [dict create source [source_base]]
  foreach row {0 1 2} {
    dict set bases $row [ring_row_base $row]
  }
  set next_x [dict create]
  set placed 0
  foreach entry [lsort -index 2 -integer [ring_bus_registers]] {
    lassign $entry inst row bit place
    if {$place eq "west"} {
      set box_x [expr {[$core xMin] + 4 * $site_width}]
    } else {
      set region [$block findRegion $place]
      if {$region eq "NULL"} {
        error "no region $place for [$inst getName]"
      }
      set box_x [[lindex [$region getBoundaries] 0] xMin]
    }
    set y [ord::microns_to_dbu [ring_bit_height [dict get $bases $row] $bit]]
    if {[string match *rowend $place]} {
      set bounds [lindex [$region getBoundaries] 0]
      set y [expr {[$bounds yMin] + round(($bit + 0.5) * ([$bounds yMax] - [$bounds yMin] - $row_height) / 256.0)}]
    }
    set cell_row [expr {($y - $core_y0) / $row_height}]
    set key "$place/$cell_row"
    if {![dict exists $next_x $key]} {
      dict set next_x $key [expr {$box_x + 2 * $site_width}]
    }
    set x [dict get $next_x $key]
    set y [expr {$core_y0 + $cell_row * $row_height}]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set next_x $key [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    incr placed
  }
  puts "bus plan: $placed bus registers held at their bits' heights"
}

proc free_ring_bus_registers {} {
  foreach entry [ring_bus_registers] {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}

# read chains at the bits' heights
# The AND-OR gate of bit b in each tap and the inverters in front of it stand at the height of the bit's read
# registers, so the read bus runs straight from station to station and only the macro's output reaches up or
# down to it.
proc ring_read_chains {} {
  set chains {}
  foreach entry [ring_bus_registers] {
    lassign $entry inst row bit place
    if {$place eq "west" || ![regexp {\Wdata_out\W} [$inst getName]] || [regexp {wr_data_out} [$inst getName]]} continue
    set pending [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
        if {![regexp {^u_depth_ring\W+u_row\d_(tap|station|rowend)} [$driver getName]]} continue
        if {[dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        lappend chains [list $driver $row $bit]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $chains
}

proc place_ring_read_chains {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set orients [dict create]
  foreach cell_row [$block getRows] {
    dict set orients [lindex [$cell_row getOrigin] 1] [$cell_row getOrient]
  }
  set bases {}
  foreach row {0 1 2} {
    lappend bases [ring_row_base $row]
  }
  set moved 0
  foreach entry [ring_read_chains] {
    lassign $entry inst row bit
    set y [ord::microns_to_dbu [ring_bit_height [lindex $bases $row] $bit]]
    set y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
    lassign [$inst getLocation] x
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    incr moved
  }
  puts "bus plan: $moved read chain cells moved to their bits' heights"
}
