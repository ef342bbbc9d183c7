# buffers between input ports and their logic
# Repair can hang a gate straight on an input port beside the port's own buffer, and sign-off wants a buffer between
# every switching port and its logic. Such loads get a buffer of their own. The clocks and scan_en are left to the
# tree builder and to the scan-enable repair.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set bare 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk scan_en}} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads]} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name port_buffer -net_name port_buffer
      incr bare
    }
  }
  puts "ports: $bare input ports given a buffer in front of their logic"
  return $bare
}
