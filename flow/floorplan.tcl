source flow/setup.tcl
read_libraries slow
read_physical_views
read_verilog $::env(FLOW_NETLIST)
link_design quailfinch_md
read_constraints

set block [ord::get_db_block]
set tech_db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

# grids
# The core is a whole number of 2.16 um steps high, which is 8 rows and 45 M4 tracks. Macros then stand flush with
# the core edges on the M4 track grid, so their pins sit on tracks, and the three ring rows (520 cell rows) end on
# a row boundary. In x the macros lie on the site grid.
set site_width 0.054
set y_grid 2.16
set core_margin 2.16
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# outline
# The core was sized at RTL freeze as (cells after the scan swap + macros) / 0.62, twice as wide as high, which gave
# 475.20 x 237.60 um (run 011). It stays fixed since, and the utilization of the present netlist is reported. Each
# flop counts with the size of its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    set twin [$tech_db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_height 237.60
set core_width [expr {2 * $core_height}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 after the scan swap, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_wire_values

# depth ring
# Three rows of ten 64x256 macros along the north edge, last at the top. Every column has a channel on its pin side
# (west), and channels 2, 4, 6 and 8 are twice as wide for the bus stations. Macros stacked in one column keep 2.16 um
# apart, a whole number of rows and M4 tracks, because the pins at a macro's top and bottom corners (rd_out[0],
# clk, ce_in, we_in) left spacing faults on M4 where two macros abutted.
set ring_width 33.25
set ring_height 46.8
set stack_gap 2.16
set channel_width {8 8 16 8 16 8 16 8 16 8}
set ring_y {}
for {set row 0} {$row < 3} {incr row} {
  lappend ring_y [expr {$core_y1 - ($row + 1) * $ring_height - $row * $stack_gap}]
}
set ring_bottom [lindex $ring_y 2]
set column_x {}
set channel_x {}
set x $core_x0
foreach width $channel_width {
  lappend channel_x $x
  set x [snap_up [expr {$x + $width}] $site_width]
  lappend column_x $x
  set x [expr {$x + $ring_width}]
}
set row_end_x $x
foreach inst [$block getInsts] {
  if {![regexp {u_depth_ring\W+u_row(\d)_col(\d)\W+u_macro$} [$inst getName] -> row column]} continue
  set y [lindex $ring_y $row]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation R0 -exact
}

# source buffers
# Four 64x256 macros along the south edge from the west end, each with a channel on its pin side.
set source_x {}
set x $core_x0
for {set index 0} {$index < 4} {incr index} {
  set x [snap_up [expr {$x + 8}] $site_width]
  lappend source_x $x
  set x [expr {$x + $ring_width}]
}
set source_east $x
foreach inst [$block getInsts] {
  if {![regexp {u_source_buffer\W+u_buffer(\d)_bank(\d)\W+u_macro$} [$inst getName] -> buffer bank]} continue
  place_macro -macro_name [$inst getName] -location [list [lindex $source_x [expr {2 * $buffer + $bank}]] $core_y0] \
    -orientation R0 -exact
}

# east end
# The above line stands at the east edge. The records and the cost table stand in a second column to its west, with
# a channel between them for the above line's pins. All face west, towards the context and cost units.
set above_x [snap_down [expr {$core_x1 - 16.72}] $site_width]
set east_x [snap_down [expr {$above_x - 8 - 16.72}] $site_width]
set east_macros [dict create \
  {u_context_unit\W+u_above_line\W+u_macro$} [list $above_x $core_y0] \
  {u_record_buffer\W+u_record_mem0\W+u_macro$} [list $east_x $core_y0] \
  {u_record_buffer\W+u_record_mem1\W+u_macro$} [list $east_x [expr {$core_y0 + 21.6 + $stack_gap}]] \
  {u_context_unit\W+u_cost_table\W+u_macro$} [list $east_x [expr {$core_y0 + 2 * (21.6 + $stack_gap)}]]]
foreach inst [$block getInsts] {
  dict for {pattern location} $east_macros {
    if {[regexp $pattern [$inst getName]]} {
      place_macro -macro_name [$inst getName] -location $location -orientation R0 -exact
    }
  }
}

set site_dbu [ord::microns_to_dbu $site_width]
set track_dbu [ord::microns_to_dbu 0.048]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] eq "NONE" || $x % $site_dbu || $y % $track_dbu} {
    error "macro [$inst getName] is unplaced or off the grid"
  }
  $inst setPlacementStatus FIRM
}

# rows and taps
# Rows keep 0.54 um from the macros. Every row piece gets a tap at each end, which also covers the short rows in
# the channels.
set halo_x 0.54
set halo_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# gaps between ring rows
# A cell in the 2.16 um gap between two ring rows stands a macro's height away from the channels, and a repair
# buffer legalized there took its bus hop up and down the row (run 014). Hard blockages keep cells out of each gap
# row between its taps. The rows and taps stay: with the rows taken out, the legality check of the sign-off stopped
# on the missing row indexes and gave no verdict (run 019), and a blockage over a tap fails the placement check.
set gap_blockages 0
for {set row 1} {$row < 3} {incr row} {
  set gap_y0 [ord::microns_to_dbu [expr {[lindex $ring_y $row] + $ring_height}]]
  set gap_y1 [ord::microns_to_dbu [lindex $ring_y [expr {$row - 1}]]]
  foreach cell_row [$block getRows] {
    lassign [$cell_row getOrigin] row_x0 y
    if {$y < $gap_y0 || $y >= $gap_y1} continue
    set row_x1 [[$cell_row getBBox] xMax]
    set row_y1 [expr {$y + [[$cell_row getSite] getHeight]}]
    set taken {}
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] inst_x inst_y
      if {$inst_y != $y || $inst_x < $row_x0 || $inst_x >= $row_x1} continue
      lappend taken [list $inst_x [expr {$inst_x + [[$inst getMaster] getWidth]}]]
    }
    set x $row_x0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span start stop
      if {$start > $x} {
        create_blockage -region [list [um $x] [um $y] [um $start] [um $row_y1]]
        incr gap_blockages
      }
      set x [expr {max($x, $stop)}]
    }
    if {$row_x1 > $x} {
      create_blockage -region [list [um $x] [um $y] [um $row_x1] [um $row_y1]]
      incr gap_blockages
    }
  }
}
puts "ring gaps: $gap_blockages blockages between the taps of the gap rows"

# held groups
# Cells of a group stay in its box.
proc region_group {name box} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  return $group
}

# bus stations, read taps and ring commands
# The command and read-data registers of each station stay in its channel, and those of the row end east of
# column 9. The AND-OR tap of column c stands in channel c of its row, on the macro's pin side, and shares the box
# of the station in channels 2, 4, 6 and 8. The west copy of the command registers drives columns 0 and 1 and the
# first station of all three rows, and shares channel 1 of the middle row with its tap, within 160 um of all these
# loads.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_depth_ring\W+u_row(\d)_(station[2468]|rowend)\W} [$inst getName] -> row station]} {
    regsub station $station channel station
    dict lappend members "row${row}_$station" $inst
  } elseif {[regexp {u_depth_ring\W+u_row(\d)_tap(\d)\W} [$inst getName] -> row column]} {
    dict lappend members "row${row}_channel$column" $inst
  } elseif {[regexp {^u_ingress\W+u_ring_west\W} [$inst getName]]} {
    dict lappend members row1_channel1 $inst
  }
}
# A group's box keeps every other cell out, so each box leaves the west side of its channel, 4.5 to 5.5 um of an
# 8 um channel and 4 um of a station channel, and the east part of the east strip, to the repeaters of the write
# bus, the column decode and, in channel 0, the west pin registers with their hold buffers.
set held_width {2.5 3.5 11.5 2.5 11.5 2.5 11.5 2.5 11.5 2.5}

# row ends
# The read data of every row must come down to the first drop station under the ring's east end. The row ends stand
# in the west part of the east strip, stepped down by a row: the top row's in the upper half of the golden row's
# height, the golden row's in its lower half and the altref row's beside its own row, so that no hop has to climb
# more than about 110 um.
set middle_row [lindex $ring_y 1]
set row_end_heights [dict create \
  0 [list [expr {$middle_row + 24}] [expr {$middle_row + $ring_height - $halo_y}]] \
  1 [list [expr {$middle_row + $halo_y}] [expr {$middle_row + 22}]] \
  2 [list [expr {[lindex $ring_y 2] + $halo_y}] [expr {[lindex $ring_y 2] + $ring_height - $halo_y}]]]

dict for {name insts} $members {
  regexp {row(\d)_(\w+)} $name -> row place
  set y0 [expr {[lindex $ring_y $row] + $halo_y}]
  set y1 [expr {[lindex $ring_y $row] + $ring_height - $halo_y}]
  if {$place eq "rowend"} {
    lassign [dict get $row_end_heights $row] y0 y1
    set box [list [expr {$row_end_x + $halo_x}] $y0 [snap [expr {$row_end_x + 23.5}] $site_width] $y1]
  } else {
    regexp {channel(\d)} $place -> column
    set x1 [expr {[lindex $column_x $column] - $halo_x}]
    set box [list [snap_down [expr {$x1 - [lindex $held_width $column]}] $site_width] $y0 $x1 $y1]
  }
  set group [region_group $name $box]
  foreach inst $insts { $group addInst $inst }
  puts "ring $name: [llength $insts] cells in {$box}"
}

# drop stations
# The first drop stands under the ring's east end below the row ends, and the second 80 um further west, so that
# the row end to drop and drop to drop hops stay within 160 um. The compound unit's candidate registers, which the
# second drop feeds, stand in a box beside it.
set drop0_box [list [expr {$row_end_x - 46}] [expr {$ring_bottom - 15}] [expr {$row_end_x - $halo_x}] \
  [expr {$ring_bottom - $halo_y}]]
set drop1_box [list [expr {$row_end_x - 126}] [expr {$ring_bottom - 22}] [expr {$row_end_x - 86}] \
  [expr {$ring_bottom - $halo_y}]]
set compound_box [list [expr {$row_end_x - 196}] [expr {$ring_bottom - 35}] [expr {$row_end_x - 126.5}] \
  [expr {$ring_bottom - $halo_y}]]

# credit stations
# The credit return crosses the south band from egress at the east end to the scheduler in its western half. Its
# two stations stand at about one and two thirds of that way.
set credit_y0 [expr {$core_y0 + 64}]
set credit_box0 [list [expr {$core_x0 + 0.70 * $core_width}] $credit_y0 [expr {$core_x0 + 0.70 * $core_width + 8}] \
  [expr {$credit_y0 + 10}]]
set credit_box1 [list [expr {$core_x0 + 0.47 * $core_width}] $credit_y0 [expr {$core_x0 + 0.47 * $core_width + 8}] \
  [expr {$credit_y0 + 10}]]

# decision record
# The record registers stand beside the record buffer that they feed. Left free, 25 of them were placed near the cost
# unit's compare logic, 261 um from the record buffer (run 018).
set record_box [list [expr {$row_end_x - 26}] [expr {$core_y0 + 28}] [expr {$row_end_x - 14}] [expr {$core_y0 + 40}]]

# first source read station
# Its registers stand in the channel west of the third source macro, between the second and the third, so that
# every macro's read pins lie within two macro widths of them. Left free, they spread over the four macros and
# towards the compound unit (run 018). The box leaves the channel's east 3 um to the macro's pins.
set source_station_box [list [snap_up [expr {[lindex $source_x 1] + $ring_width + $halo_x}] $site_width] \
  [expr {$core_y0 + $halo_y}] [snap_down [expr {[lindex $source_x 2] - 3.0}] $site_width] \
  [expr {$core_y0 + $ring_height - $halo_y}]]

# second source read station
# It stands just east of the fourth source macro, about halfway from the first station to the compound unit's box.
set source_station1_x0 [snap_up [expr {[lindex $source_x 3] + $ring_width + $halo_x + 2.0}] $site_width]
set source_station1_box [list $source_station1_x0 [expr {$core_y0 + $halo_y}] \
  [snap_up [expr {$source_station1_x0 + 4.4}] $site_width] [expr {$core_y0 + $ring_height - $halo_y}]]

set held [dict create \
  source_station0 [list $source_station_box {^u_source_buffer\W+u_src_station0\W}] \
  source_station1 [list $source_station1_box {^u_source_buffer\W+u_src_station1\W}] \
  record [list $record_box {^u_cost_unit\W+record\W}] \
  drop0 [list $drop0_box {u_depth_ring\W+u_drop0\W}] \
  drop1 [list $drop1_box {u_depth_ring\W+u_drop1\W}] \
  compound [list $compound_box {^u_compound\W+cand_pred\W}] \
  credit0 [list $credit_box0 {^u_egress\W+credit_station0\y}] \
  credit1 [list $credit_box1 {^u_egress\W+credit_station1\y}]]
dict for {name entry} $held {
  lassign $entry box pattern
  set group [region_group $name $box]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "region $name holds no cell"
  }
  puts "region $name: $count cells in {$box}"
}

# channel mouths
# Soft blockages below the ring and above the source buffers keep unrelated logic out of the channel openings,
# where the routes of the channels leave.
for {set column 0} {$column < 10} {incr column} {
  set x0 [lindex $channel_x $column]
  set x1 [lindex $column_x $column]
  create_blockage -soft -region [list $x0 [expr {$ring_bottom - 4}] $x1 $ring_bottom]
}
for {set index 0} {$index < 4} {incr index} {
  set x1 [lindex $source_x $index]
  set x0 [expr {$x1 - 8}]
  create_blockage -soft -region [list $x0 [expr {$core_y0 + $ring_height}] $x1 [expr {$core_y0 + $ring_height + 4}]]
}

# pins
# West and east pins alternate between M4 and M6 and south pins between M5 and M7, spread evenly over each stretch
# in bit order.
proc spread_pins {names edge layers from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] -location $location \
      -force_to_die_boundary
    incr index
  }
}
proc bus {name msb lsb} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

for {set row 0} {$row < 3} {incr row} {
  set y0 [lindex $ring_y $row]
  spread_pins [bus pred_data [expr {256 * $row + 255}] [expr {256 * $row}]] west {M4 M6} \
    [expr {$y0 + 1}] [expr {$y0 + $ring_height - 1}]
}
spread_pins {pred_valid pred_ready} west {M4 M6} [expr {$ring_bottom - 2}] [expr {$ring_bottom}]
set source_pins [concat src_valid src_ready [bus src_header 31 0] [bus src_data 63 0]]
spread_pins $source_pins west {M4 M6} [expr {$ring_bottom - 44}] [expr {$ring_bottom - 6}]

set middle [expr {$die_height / 2}]
spread_pins [concat dec_valid dec_ready [bus dec_data 63 0]] east {M4 M6} [expr {$middle - 8}] [expr {$middle + 8}]

set centre [expr {$die_width / 2}]
spread_pins {clk rst_n} south {M5 M7} [expr {$centre - 1}] [expr {$centre + 1}]
set scan_pins [concat scan_en [bus scan_in 14 0] [bus scan_out 14 0]]
spread_pins $scan_pins south {M5 M7} [expr {$source_east + 6}] [expr {$source_east + 36}]
set register_pins [concat reg_clk reg_rst_n {scan_in[15]} {scan_out[15]} reg_req reg_we reg_ack [bus reg_addr 11 0] \
  [bus reg_wdata 31 0] [bus reg_rdata 31 0]]
spread_pins $register_pins south {M5 M7} [expr {$east_x - 70}] [expr {$east_x - 10}]

# scan flops
source flow/scan.tcl
swap_scan_flops

# power grid
source flow/pdn.tcl

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
