source flow/setup.tcl
read_libraries {slow fast}
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
set_wire_values

# fill and supplies
# Every row is filled, so that the wells and rails run unbroken. Each threshold has its own filler, whose implant
# matches its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
report_vt_share

# the database, its DEF and the netlist without taps and fill
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# timing on extracted wires
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
read_constraints_again
read_spef $build/final.spef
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
report_clock_latency -clock clk
report_check_types -max_slew -max_capacitance -max_fanout -violators
