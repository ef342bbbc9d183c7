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
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set left [finish_route]
if {$left > 0} {
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
  set left [finish_route]
}
puts "detailed route: $left markers left"

# repair on extracted wires
# Paths that the global routes led round crowded places are repaired on the extracted layout, and the changed nets
# are routed again. Each round that loses is taken back.
set_repair_cells
bar_slvt
repair_routed_timing -rounds 3 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -design_args -case_ports -route_args [list -output_drc $build/route_drc.rpt]
set left [finish_route]
puts "repaired route: $left markers left"
report_vt_share
write_db $build/route.odb
write_def $build/route.def
