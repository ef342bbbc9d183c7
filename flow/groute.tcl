source flow/setup.tcl
read_libraries {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_repair_cells

# global route
# Signals and clocks on M2 to M7, with M8 and M9 left to the grid. The route stops with an error where it overflows.
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

# port budgets on the global routes
# The constraints were read before any wire, and the port budgets then count from another reference register than
# the route stage's entry check takes on the same routes (its reading at dec_ready moved from -22.1 to -7.1 ps on
# that alone, run 015). They are read again on the estimated wires, so that the repair below mends the port paths
# against the reference that the entry check judges.
estimate_parasitics -global_routing
read_constraints_again
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "global route %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# needless hold buffers
# Hold repair on the placement padded paths that the routes later lengthened, and a weak hold buffer on a long route
# only costs setup. Those with over 100 ps of hold slack at every corner are taken out before each round.
proc remove_needless_hold_buffers {} {
  set needless {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    if {[get_property [get_pins [$inst getName]/Y] slack_min] > 100} {
      lappend needless [$inst getName]
    }
  }
  puts "[llength $needless] needless hold buffers taken out"
  if {[llength $needless]} {
    remove_buffers {*}[get_cells $needless]
  }
}

# repair on the global routes
# Wires that the routes lengthened are repaired at both corners, and only the nets that changed are routed again.
# The second round mends the nets that the first one's routes led round crowded places. Hold is mended only where
# it is missed.
bar_slvt
source $::env(FLOW_ROUTE_HOOKS)
source flow/scan.tcl
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  remove_needless_hold_buffers
  size_scan_enable_tree
  repair_design -case_ports
  repair_timing_at_misses
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "round %d: setup %.1f ps, hold %.1f ps at the fast corner" $round [worst_slack -max -scene func_slow] \
    [worst_slack -min -scene func_fast]]
}

# port buffers
# The last round can leave a gate on an input port beside the port's buffer; it gets a buffer of its own here.
source flow/ports.tcl
global_route -start_incremental
if {[buffer_bare_inputs]} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing

check_placement
report_design_area
report_vt_share

write_db $build/groute.odb
write_def $build/groute.def

# timing on the global routes
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "timing %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
set_scene func_slow
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
set_scene func_fast
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1
set_scene func_slow
