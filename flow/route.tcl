source flow/setup.tcl
read_libraries {slow fast}
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
set_wire_values

# entry check
# Detailed routing starts only from global routes whose timing is nearly met: setup within 3% of the period at the
# slow corner and hold within 10 ps at either corner. The constraints are read again on the estimated wires, so that
# the port budgets count from the mean arrival of this tree. Read before any wire, they took another reference
# register, and the gate read -22.1 ps at the east input dec_ready where the same routes read -7.1 ps and the
# extracted layout met setup (run 015).
estimate_parasitics -global_routing
read_constraints_again
estimate_parasitics -global_routing
set setup [worst_slack -max -scene func_slow]
set hold [tcl::mathfunc::min [worst_slack -min -scene func_fast] [worst_slack -min -scene func_slow]]
puts [format "entry: setup %.1f ps, hold %.1f ps" $setup $hold]
if {($setup < -0.03 * 645 || $hold < -10) && ![info exists ::env(FLOW_ROUTE_ANYWAY)]} {
  error "timing is too far from met for detailed routing; FLOW_ROUTE_ANYWAY=1 routes all the same"
}

# antennas
# The kit's technology file states no antenna rules, so the check is reported and nothing is repaired.
check_antennas

# detailed route
# Where markers are left, the router mends them, and a second call goes on from the wires that stand.
source $::env(FLOW_ROUTE_HOOKS)
set left [route_clean $build/route_drc.rpt]
puts "detailed route: $left markers left"

# port budgets on extracted wires
# The constraints fix the reference register of each port budget when they are read. Read on the global routes,
# its clock came 16 ps before the mean arrival of the extracted tree, and 30 west inputs missed setup at sign-off
# by up to 10 ps (run 010). So the routed layout is extracted, and the constraints and the parasitics are read
# again before the repair.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
read_constraints_again
read_spef $build/route.spef

# clock window of the port registers
# The port budgets count from the mean clock arrival, so a register on a port path must be clocked within 5% of the
# period (32.25 ps) of it. On the placement's estimates they all are (-8 to +28 ps), but on extracted wires control
# registers of the ingress near the west edge, on leaves of few sinks, came up to 37 ps early at the slow corner
# (run 012). Each leaf that drives such a register more than 22 ps early gets delay cells in front of those registers
# alone, and the repair below mends the hold that they cost. One delay cell behind 25 registers made them 47 ps late
# with a 92 ps clock slew (run 022), so each cell drives at most eight, taken in order along the row.
proc register_clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc port_register_offsets {scene} {
  set registers [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[regexp {^(clk|rst_n|reg_.*|scan_.*)$} [get_name $port]]} continue
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
      dict set registers [get_name $cell] 1
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[regexp {^(reg_.*|scan_.*)$} [get_name $port]]} continue
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
      dict set registers [get_name $cell] 1
    }
  }
  set mean [mean_clock_arrival clk $scene]
  set offsets {}
  foreach name [dict keys $registers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lappend offsets [list [expr {[register_clock_arrival $name/CLK $scene] - $mean}] $inst]
  }
  return [lsort -real -index 0 $offsets]
}

proc report_port_window {tag} {
  foreach scene {func_slow func_fast} {
    set offsets [port_register_offsets $scene]
    puts [format "port registers %s, %s: %d registers, %+.1f to %+.1f ps from the mean arrival of %.1f ps" $tag \
      $scene [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [mean_clock_arrival clk $scene]]
  }
}

report_port_window before
set block [ord::get_db_block]
set early_leaves [dict create]
foreach entry [port_register_offsets func_slow] {
  lassign $entry offset inst
  if {$offset >= -22.0} break
  dict lappend early_leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
if {[dict size $early_leaves]} {
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set touched [dict keys $early_leaves]
  global_route -start_incremental
  dict for {leaf insts} $early_leaves {
    set placed {}
    foreach inst $insts {
      lappend placed [list {*}[$inst getLocation] $inst]
    }
    set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
    for {set start 0} {$start < [llength $placed]} {incr start 8} {
      set group [lrange $placed $start [expr {$start + 7}]]
      set x 0
      set y 0
      set loads {}
      foreach entry $group {
        lassign $entry inst_x inst_y inst
        set x [expr {$x + $inst_x / double([llength $group])}]
        set y [expr {$y + $inst_y / double([llength $group])}]
        lappend loads [get_pins [$inst getName]/CLK]
      }
      set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
        -buffer_name port_clock_delay -net_name port_clock_delay
      puts "port registers: [llength $group] on $leaf behind a delay cell at $location"
    }
  }
  detailed_placement
  foreach inst $standing {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {![string match port_clock_delay* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set left [route_clean $build/route_drc.rpt]
  puts "port clock route: $left markers left"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  read_spef $build/route.spef
  read_constraints_again
  read_spef $build/route.spef
}
report_port_window after

# repair on extracted wires
# Paths that the global routes led round crowded places are repaired on the extracted layout, and the changed nets
# are routed again. Each round that loses is taken back. The repair aims 5 ps above met in setup, because sign-off
# read the west inputs about 1 ps slower than this extraction (run 011), and 5 ps above met in hold, because sign-off
# read 2.8 ps less hold than this extraction between two clock-gate subtrees of the source read and the compound
# unit (run 019).
set_repair_cells
bar_slvt
set left [repair_on_extracted_wires $platform/rcx_patterns.rules $build/route_drc.rpt 5 5]
puts "repaired route: $left markers left"
report_port_window repaired

# inputs padded beyond their hold
# The hold repair of the clock-tree stage counted the port budgets from a reference that lay 16 ps early, and the
# west inputs that it padded hold by 50 to 60 ps at FF, while the repair above cannot lift their setup at SS
# above a fraction of a picosecond. On every input path within 15 ps of its setup, the hold buffer of largest
# delay whose removal leaves 15 ps of hold on both edges at the fast corner of both modes is taken out. With 10 ps
# and the worse edge alone, one path came out 1.4 ps short of hold after routing.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
set padding {}
foreach end [find_timing_paths -path_delay max -scenes func_slow -slack_max 15 -group_path_count 1000 \
    -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  if {[get_ports -quiet [get_full_name $start]] eq ""} continue
  set endpoint [get_property $end endpoint]
  set hold 1e9
  set delays [dict create]
  foreach {scene edge} {func_fast min_rise func_fast min_fall shift_fast min_rise shift_fast min_fall} {
    set early [lindex [find_timing_paths -path_delay $edge -scenes $scene -through $start -to $endpoint] 0]
    if {$early eq ""} continue
    set hold [expr {min($hold, [get_property $early slack])}]
    set arrival 0.0
    foreach point [get_property $early points] {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(hold\d+)/Y$} $pin -> buffer]} {
        set delay [expr {[get_property $point arrival] - $arrival}]
        if {![dict exists $delays $buffer] || $delay > [dict get $delays $buffer]} { dict set delays $buffer $delay }
      }
      set arrival [get_property $point arrival]
    }
  }
  set chosen ""
  set chosen_delay 0.0
  dict for {buffer delay} $delays {
    if {$hold - $delay >= 15.0 && $delay > $chosen_delay && $buffer ni $padding} {
      set chosen $buffer
      set chosen_delay $delay
    }
  }
  if {$chosen ne ""} { lappend padding $chosen }
}
puts "padding: [llength $padding] hold buffers taken off input paths"
if {[llength $padding]} {
  set padded_nets {}
  foreach name $padding {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend padded_nets [$net getName] }
    }
  }
  global_route -start_incremental
  remove_buffers {*}[get_cells $padding]
  foreach name $padded_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set left [route_clean $build/route_drc.rpt]
  puts "unpadded route: $left markers left"
}
report_port_window final
report_vt_share
write_db $build/route.odb
write_def $build/route.def
