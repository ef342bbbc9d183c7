source flow/setup.tcl
read_libraries {slow fast}
read_db $build/place.odb
read_constraints
set_wire_values
set_repair_cells

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the 38 macros on one late macro tree of their own. Their clock pins leave clk while the
# register tree is built and hang on their own branch afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}
set clock_net [[$block findBTerm clk] getNet]

# register trees
# One tree for clk and one for reg_clk, built from LVT buffers, which give the shortest insertion delay for their
# share of the leakage.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 60
set register_roots {}
foreach iterm [$clock_net getITerms] {
  lappend register_roots [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# SRAM clock branch
# The macros get a tree of their own from the clk pin. Reaching them takes about as long as reaching the registers,
# so the lead comes from delay cells put in front of the register tree below the branch point.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm Y] connect $sram_net
$sram_root setLocation [ord::microns_to_dbu [expr {$pin_x - 3}]] [ord::microns_to_dbu 3]
$sram_root setPlacementStatus PLACED
foreach pin $sram_pins {
  $pin connect $sram_net
}
clock_tree_synthesis -buf_list $clock_buffers -clk_nets sram_clock
estimate_parasitics -placement
set ::clock_tree_built 1

# clock arrival at a pin, midway between early and late, in one scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# lead of each macro over the mean register arrival, in one scene
proc sram_leads {pins scene} {
  set mean [mean_clock_arrival clk $scene]
  lmap pin $pins { expr {$mean - [clock_arrival "[[$pin getInst] getName]/clk" $scene]} }
}

# The least lead at the fast corner must be at least 45 ps, for the macros' input hold, and 50 ps leaves room for
# routing. Each delay cell in front of the register tree moves every register by the same time and leaves the
# macros where they are.
set lead_target 50.0
set delays 0
set least [tcl::mathfunc::min {*}[sram_leads $sram_pins func_fast]]
while {$least < $lead_target && $delays < 12} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $register_roots -location [list [expr {$pin_x + 3}] 3] \
    -buffer_name register_clock_delay -net_name register_clock_delay
  estimate_parasitics -placement
  set least [tcl::mathfunc::min {*}[sram_leads $sram_pins func_fast]]
  incr delays
}
detailed_placement
estimate_parasitics -placement
puts "sram clock: $delays delay cells before the register tree"
read_constraints_again

# lead of every macro, insertion delay and skew
proc report_sram_leads {pins} {
  foreach scene {func_fast func_slow} {
    set leads [sram_leads $pins $scene]
    puts [format "sram clock lead %s: %.1f to %.1f ps over the mean register arrival of %.1f ps" $scene \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [mean_clock_arrival clk $scene]]
    foreach pin $pins lead $leads {
      puts [format "  %s %.1f" [[$pin getInst] getName] $lead]
    }
  }
}
report_sram_leads $sram_pins
foreach scene {func_slow func_fast} {
  report_clock_latency -clock clk -scenes $scene
  report_clock_skew -clock clk -scenes $scene
}

# repair at both corners
# Setup and hold in both modes, now that the port budgets follow the tree. Hold is mended only where it is missed.
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] 1
}
source $::env(FLOW_ROUTE_HOOKS)
repair_timing_at_misses
detailed_placement
check_placement
report_design_area
report_vt_share
report_sram_leads $sram_pins

# hold buffers in front of the macros' inputs
set added [dict create]
foreach pin $sram_pins {
  foreach iterm [[$pin getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $pin} continue
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || [dict exists $standing [$driver getName]]} break
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      if {![string match hold* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      dict set added [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "sram inputs: [dict size $added] hold buffers in front of the macro inputs"

write_db $build/cts.odb
write_def $build/cts.def

# timing after the tree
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
