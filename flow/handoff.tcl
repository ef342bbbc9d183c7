source flow/setup.tcl
set corner $::env(FLOW_CORNER)
set handoff $::env(FLOW_HANDOFF)
read_libraries $corner
read_db $build/final.odb
set_wire_values

# constraints of the views
# The timing view would count the driving cell of each input into its arcs, so the constraints of the session leave
# set_driving_cell out. The integrating level gives its own drivers. The copies are private to the session, because
# both corners' sessions can run at once.
# The port budgets count from the register at the mean clock arrival, which the constraints find when they are read.
# Read before the parasitics, they found it on bare wires, a register 42 ps later than the mean once the wires were
# read (run 025), so they are read again after the parasitics.
set ::clock_tree_built 1
set copies {}
foreach mode {func shift} {
  set source [open constraints/$mode.sdc]
  set text [read $source]
  close $source
  set copy [file tempfile copy_path handoff_$mode.sdc]
  puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $copy
  dict set copies $mode $copy_path
  read_sdc -mode $mode $copy_path
  define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
}
set_scene func_$corner
read_spef $build/final.spef
dict for {mode copy_path} $copies {
  read_sdc -mode $mode $copy_path
  file delete $copy_path
}
set_scene func_$corner

# timing views of both modes and the parasitics of this corner
# scan_en at 0 leaves scan_out without arcs and scan_in without hold in the func view, so the chains' hops into and
# out of the block are timed only by the shift view.
foreach {mode library} [list func quailfinch_md_$corner shift quailfinch_md_shift_$corner] {
  write_timing_model -scene ${mode}_$corner -library_name $library $handoff/$library.lib
  puts [format "views %s %s: setup %.1f ps, hold %.1f ps" $mode $corner [worst_slack -max -scene ${mode}_$corner] \
    [worst_slack -min -scene ${mode}_$corner]]
}
file copy -force $build/final.spef $handoff/quailfinch_md_$corner.spef

# abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/quailfinch_md.lef
  file copy -force $build/final.v $handoff/quailfinch_md.v
  foreach mode {func shift} {
    write_sdc -mode $mode $handoff/quailfinch_md_$mode.sdc
  }
}
