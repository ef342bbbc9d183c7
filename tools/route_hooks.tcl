# detailed routing and its repair, in the layout tool's own commands

# routes, then mends the markers left, once more if any stay
proc route_clean {report} {
  detailed_route -output_drc $report -verbose 1
  set left [finish_route]
  if {$left > 0} {
    detailed_route -output_drc $report -verbose 1
    set left [finish_route]
  }
  return $left
}

# repair rounds on extracted wires, the changed nets routed again and each round that loses taken back; rounds
# go on for small gains and for a few cells
proc repair_on_extracted_wires {rules report setup_margin hold_margin} {
  repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args -case_ports -route_args [list -output_drc $report]
  return [finish_route]
}

# timing repair of the tree and global-route stages: hold is mended only at ends that miss it, because the
# default keeps slack in hand at ends that already meet hold, which padded over 10,000 paths (run 015)
proc repair_timing_at_misses {} {
  repair_timing -hold_missed_only
}
