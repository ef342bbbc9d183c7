source flow/setup.tcl
set corner $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)
read_libraries $corner
read_db $build/final.odb
set_wire_values

# constraints of the views
# The timing view would count the driving cell of each input into its arcs, so the constraints of the session leave
# set_driving_cell out. The integrating level gives its own drivers.
set ::clock_tree_built 1
foreach mode {func shift} {
  set source [open constraints/$mode.sdc]
  set text [read $source]
  close $source
  set copy [open $build/handoff_$mode.sdc w]
  puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $copy
  read_sdc -mode $mode $build/handoff_$mode.sdc
  define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
}
set_scene func_$corner
read_spef $build/final.spef

# timing view and parasitics of this corner
write_timing_model -scene func_$corner -library_name quailfinch_md_$corner $handoff/quailfinch_md_$corner.lib
file copy -force $build/final.spef $handoff/quailfinch_md_$corner.spef
puts [format "views %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene func_$corner] \
  [worst_slack -min -scene func_$corner]]

# abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/quailfinch_md.lef
  file copy -force $build/final.v $handoff/quailfinch_md.v
  foreach mode {func shift} {
    write_sdc -mode $mode $handoff/quailfinch_md_$mode.sdc
  }
}
