source flow/setup.tcl
read_libraries {slow fast}
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
set_wire_values

# entry check
# Detailed routing starts only from global routes whose timing is nearly met: setup within 3% of the period at the
# slow corner and hold within 10 ps at either corner.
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

# repair on extracted wires
# Paths that the global routes led round crowded places are repaired on the extracted layout, and the changed nets
# are routed again. Each round that loses is taken back. The repair aims 5 ps above met, because sign-off read
# the west inputs about 1 ps slower than this extraction (run 011).
set_repair_cells
bar_slvt
set left [repair_on_extracted_wires $platform/rcx_patterns.rules $build/route_drc.rpt 5]
puts "repaired route: $left markers left"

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
report_vt_share
write_db $build/route.odb
write_def $build/route.def
