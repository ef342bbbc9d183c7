set_thread_count 1
set handoff $::env(FLOW_HANDOFF)
set view $::env(FLOW_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7

# liberty view of one mode and corner
if {[regexp {^(shift_)?(slow|fast)$} $view]} {
  read_liberty $handoff/quailfinch_md_$view.lib
  set cell [get_lib_cells */quailfinch_md]
  set roles [dict create]
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  set counts [lmap {role count} [lsort -stride 2 -index 0 $roles] { format "%s=%d" [string map {" " _} $role] $count }]
  puts "readback liberty $view: library [get_name [$cell liberty_library]], cell [get_name $cell],\
    [llength [get_lib_pins -of_objects $cell]] pins, [join $counts " "]"
}

# worst figure in ps of the arcs of one role into a pin of the block, with the pin that they start from
proc arc_figure {pin role worst} {
  set figure {}
  set related {}
  foreach edge [get_timing_edges -to [get_pins block/$pin]] {
    if {[$edge role] ne $role} continue
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delays $arc] {
        set value [expr {$value * 1e12}]
        if {$figure eq "" || ($worst eq "max" && $value > $figure) || ($worst eq "min" && $value < $figure)} {
          set figure $value
          set related [get_name [$edge from_pin]]
        }
      }
    }
  }
  return [list $figure $related]
}

# scan hops of a shift view
# The view is linked as the one instance of a small design, whose arcs are timed from ideal edges at the clock and
# scan pins and into the constraints' 4 fF at each scan output. The timer adds the pin's own capacitance to that.
if {[string match shift_* $view]} {
  set inputs [lmap pin [get_lib_pins */quailfinch_md/scan_in*] { get_name $pin }]
  set outputs [lmap pin [get_lib_pins */quailfinch_md/scan_out*] { get_name $pin }]
  if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
    puts "readback $view: FAIL, the view has [llength $inputs] scan inputs and [llength $outputs] scan outputs"
    exit 1
  }

  set netlist [file tempfile netlist_path readback.v]
  puts $netlist "module readback_top (clk, reg_clk, scan_in, scan_out);
  input clk;
  input reg_clk;
  input \[[expr {[llength $inputs] - 1}]:0\] scan_in;
  output \[[expr {[llength $outputs] - 1}]:0\] scan_out;
  quailfinch_md block (.clk(clk), .reg_clk(reg_clk), .scan_in(scan_in), .scan_out(scan_out));
endmodule"
  close $netlist
  read_verilog $netlist_path
  file delete $netlist_path
  link_design readback_top
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
  set_input_transition 0 [all_inputs]
  set_load 4 [get_ports scan_out*]

  set missing 0
  foreach pin [lsort -dictionary $inputs] {
    lassign [arc_figure $pin setup max] setup clock
    lassign [arc_figure $pin hold max] hold
    set lacking [lmap {role figure} [list setup $setup hold $hold] { if {$figure ne ""} continue; set role }]
    if {$lacking ne ""} {
      puts "readback $view $pin: FAIL, no [join $lacking " or "] arc"
      incr missing
      continue
    }
    puts [format "readback %s %s: setup %.1f ps, hold %.1f ps, to %s" $view $pin $setup $hold $clock]
  }
  foreach pin [lsort -dictionary $outputs] {
    lassign [arc_figure $pin "Reg Clk to Q" max] latest clock
    lassign [arc_figure $pin "Reg Clk to Q" min] earliest
    if {$latest eq ""} {
      puts "readback $view $pin: FAIL, no clock-to-output arc"
      incr missing
      continue
    }
    puts [format "readback %s %s: clock to output %.1f ps earliest, %.1f ps latest, from %s" $view $pin $earliest \
      $latest $clock]
  }
  if {$missing > 0} {
    puts "readback $view: FAIL, $missing of [expr {[llength $inputs] + [llength $outputs]}] scan pins lack an arc"
    exit 1
  }
  puts "readback $view: setup and hold at [llength $inputs] scan inputs, clock to output at [llength $outputs] scan\
    outputs"
}

# abstract
if {$view eq "lef"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/quailfinch_md.lef
  set master [[ord::get_db] findMaster quailfinch_md]
  puts [format "readback lef: macro %s, %.3f by %.3f um, %d pins" [$master getName] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set layers [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    puts "readback lef supply [$mterm getName] $type: [join [lmap {layer count} $layers { format "%s=%d" $layer $count }] " "]"
  }
}
