source flow/setup.tcl
read_libraries slow
read_db $build/floorplan.odb
read_constraints
set_wire_values
set_repair_cells

# ring bus registers at their bits' heights
source flow/bus_plan.tcl
place_ring_bus_registers

# global placement
# The cells fill about a quarter of the room between the macros, so a target density of 0.65 keeps the logic
# together without crowding the channels.
global_placement -timing_driven -density 0.65
free_ring_bus_registers
place_ring_read_chains

# scan chains
source flow/scan.tcl
stitch_scan_chains

# port buffers
# Every port that switches gets a buffer of its own, which sign-off asks for. scan_en is held by case analysis and
# gets its tree from repair below.
buffer_ports

# repair and legalization
# scan_en is held by case analysis in both modes and still needs its buffer tree, so its net is repaired too, here
# and in every later repair.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair at the slow corner
# The repair starts from legal rows, because cells that it finds overlapping are legalized far from their nets
# afterwards. Hold waits for the tree.
repair_timing -setup
detailed_placement
check_placement
report_design_area
report_vt_share

write_db $build/place.odb
write_def $build/place.def

# timing at the slow corner
estimate_parasitics -placement
foreach scene {func_slow shift_slow} {
  set_scene $scene
  puts [format "timing %s: worst slack %.1f ps, total negative slack %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
}
set_scene func_slow

# congestion
global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt
