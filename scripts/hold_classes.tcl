source flow/setup.tcl
read_libraries {slow fast}
set stage $::env(HOLD_STAGE)
set output $::env(HOLD_TABLE)

# layout and its parasitics
# The tree stage repaired hold on the placement's estimates, the global route stage on its routes, and the route
# stage on the extracted wires. On extracted wires the constraints are read again, so that the port budgets count
# from the extracted tree's mean arrival.
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_wire_values
if {$stage eq "cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  read_spef $build/$stage.spef
  read_constraints_again
  read_spef $build/$stage.spef
}
set block [ord::get_db_block]
set channel [open $output w]

# hold buffers and their chains
# Buffers that drive one another form one chain, which may fork where the repair split a net's loads.
set holds [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set holds [$inst getName] $inst
  }
}
set parent [dict create]
dict for {name inst} $holds {
  dict set parent $name $name
}
proc chain_root {name} {
  global parent
  while {[dict get $parent $name] ne $name} {
    set name [dict get $parent $name]
  }
  return $name
}
set heads {}
dict for {name inst} $holds {
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {[dict exists $holds $driver]} {
    dict set parent [chain_root $name] [chain_root $driver]
  } else {
    lappend heads $name
  }
}
set chains [dict create]
foreach name $heads {
  dict lappend chains [chain_root $name] $name
}
dict for {name inst} $holds {
  lassign [$inst getLocation] x y
  puts $channel [join [list buffer $name [[$inst getMaster] getName] [chain_root $name] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
}
puts "hold classes: [dict size $holds] hold buffers in [dict size $chains] chains"

# names of pins and cells
proc pin_cell {name} {
  set slash [string last / $name]
  if {$slash < 0} { return "" }
  return [string range $name 0 [expr {$slash - 1}]]
}

set masters [dict create]
proc cell_master {name} {
  global masters
  if {$name eq ""} { return port }
  if {![dict exists $masters $name]} {
    dict set masters $name [get_property [get_cells $name] ref_name]
  }
  return [dict get $masters $name]
}

# branch point and stages below it
proc branch {launch capture} {
  set common 0
  foreach a $launch b $capture {
    if {$a ne $b || $a eq ""} break
    incr common
  }
  if {$common == 0} { return [list none [expr {[llength $launch] / 2}] [expr {[llength $capture] / 2}]] }
  set point [pin_cell [lindex $launch [expr {$common - 1}]]]
  if {$point eq ""} { set point [lindex $launch 0] }
  return [list $point [expr {([llength $launch] - $common) / 2}] [expr {([llength $capture] - $common) / 2}]]
}

# hold paths through every chain
# Both modes have the same tree, so the slow corner is read in one of them.
set ends_found [dict create]
dict for {chain members} $chains {
  set through [lmap name $members { get_pins $name/A }]
  set ends [find_timing_paths -path_delay min -scenes {func_fast shift_fast} -through $through \
    -group_path_count 5000 -endpoint_path_count 1]
  lappend ends {*}[find_timing_paths -path_delay min -scenes func_slow -through $through \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach end $ends {
    set path [$end path]
    set scene [lindex [$path tag] 1]
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set start_cell [pin_cell $start]
    set end_cell [pin_cell $endpoint]

    # data points: hold buffers and the delay that they add
    set on_path {}
    set first ""
    set last ""
    set arrival_start ""
    foreach point [get_property $end points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$arrival_start eq ""} { set arrival_start $arrival }
      if {[regexp {^(hold\d+)/(A|Y)$} $pin -> buffer side]} {
        if {$side eq "A" && $first eq ""} { set first $arrival }
        if {$side eq "Y"} {
          set last $arrival
          lappend on_path $buffer
        }
      }
    }
    set chain_delay [expr {$first eq "" || $last eq "" ? 0.0 : $last - $first}]

    # launch clock: the path's own clock pins after its startpoint
    set pins [lreverse [$path pins]]
    set names [lmap pin $pins { get_full_name $pin }]
    set at [lsearch -exact $names $start]
    set launch_clock [lrange $names 0 [expr {$at - 1}]]
    # A pin's arrival property is the earliest over all scenes, so it serves the fast corner alone.
    if {$start_cell eq "" || $at < 2} {
      set launch_leaf port
      set launch_arrival [format %.2f $arrival_start]
    } else {
      set launch_leaf [pin_cell [lindex $launch_clock end-1]]
      set launch_arrival -
      if {$scene ne "func_slow"} {
        set launch_arrival [format %.2f [get_property [lindex $pins [expr {$at - 1}]] arrival_min_rise]]
      }
    }

    # capture clock
    set capture_leaf port
    set capture_clock {}
    set target [$end target_clk_path]
    if {![$end is_output_delay] && $target ne "NULL"} {
      set capture_clock [lreverse [lmap pin [$target pins] { get_full_name $pin }]]
      set capture_leaf [pin_cell [lindex $capture_clock end-1]]
    }
    set capture_arrival [expr {[$end target_clk_delay] * 1e12}]
    lassign [branch $launch_clock $capture_clock] point launch_stages capture_stages

    puts $channel [join [list path $chain $scene $start [cell_master $start_cell] $launch_leaf \
      $launch_arrival $endpoint [cell_master $end_cell] $capture_leaf [format %.2f $capture_arrival] \
      [format %.2f [expr {abs([$end check_crpr]) * 1e12}]] [format %.2f [expr {[$end margin] * 1e12}]] \
      [format %.2f [get_property $end slack]] [format %.2f [expr {[$end data_arrival_time] * 1e12}]] \
      [format %.2f $chain_delay] $point $launch_stages $capture_stages [join $on_path ,]] \t]
    dict set ends_found $endpoint 1
  }
}

# registers and scan hops
# Each scan flop with its clock at the fast corner, and each hop from a flop's QN through any buffers to the next
# flop's SI, with the clock gate or port at the root of either clock.
set roots [dict create]
proc clock_root {inst} {
  global roots
  set name [$inst getName]
  if {[dict exists $roots $name]} { return [dict get $roots $name] }
  set master [[$inst getMaster] getName]
  set root $name
  if {![string match ICG* $master]} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set root [clock_root [$iterm getInst]] }
    }
  }
  dict set roots $name $root
  return $root
}

proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach bterm [$net getBTerms] { return [list [$bterm getName] [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [list [$driver getName] [clock_root $driver]]
    }
  }
  return {none none}
}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  puts $channel [join [concat register [$inst getName] [clock_source $inst] [format %.2f $arrival]] \t]
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  set launch ""
  set buffers 0
  while {$launch eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set net NULL
    if {[[$driver getMTerm] getName] eq "QN"} {
      set launch [$driver getInst]
    } elseif {[regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr buffers
    }
  }
  if {$launch eq ""} continue
  lassign [$launch getLocation] launch_x launch_y
  lassign [$inst getLocation] capture_x capture_y
  set distance [ord::dbu_to_microns [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]]
  puts $channel [join [concat hop [$launch getName] [$inst getName] [clock_source $launch] [clock_source $inst] \
    $distance $buffers] \t]
}

close $channel
puts "hold classes: [dict size $ends_found] endpoints written to $output"
