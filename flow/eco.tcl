source flow/setup.tcl
read_libraries {slow fast}
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
set_repair_cells
bar_slvt
set eco $::env(FLOW_ECO)
set block [ord::get_db_block]

# sign-off's parasitics
# Sign-off names its corners SS and FF. Nets that the rounds change fall back to estimates from their routes. The
# constraints are read again on them, so that the port budgets count from the extracted tree's mean arrival, and
# the parasitics once more after that, for the loads that the constraints set.
proc read_signoff_parasitics {} {
  foreach corner $::corners {
    set spef $::env(FLOW_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
}
read_signoff_parasitics
read_constraints_again
read_signoff_parasitics
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "before %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair rounds
# Cells that stay are locked, so that only new and resized cells move in legalization.
remove_fillers
global_route -start_incremental
repair_design -case_ports
repair_timing
source flow/scan.tcl
size_scan_enable_tree

# port buffers
source flow/ports.tcl
buffer_bare_inputs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $eco/route_drc.rpt -verbose 1

# fill and supplies
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
report_design_area
report_vt_share

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $eco/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_spef $eco/final.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "after %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
set_scene func_slow
report_checks -path_delay max -group_path_count 5 -format end
set_scene func_fast
report_checks -path_delay min -group_path_count 5 -format end
set_scene func_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
