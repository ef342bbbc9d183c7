# swap every flop for its scan twin
# DFFHQN and DFFLQN become SDFH and SDFL of the same size and threshold. The twin keeps the name and the
# connections, and its SE pin joins scan_en. SI stays open until the chains are stitched after placement.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$driver findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [clock_port [[$driver findITerm A] getNet]]
    }
    error "scan: clock net [$net getName] is driven by [$driver getName], which is no clock gate or buffer"
  }
  error "scan: clock net [$net getName] has no driver"
}

# first stage of a synchronizer: D comes from an asynchronous pin or from a register of another clock
proc first_stage {inst domain domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n reg_rst_n}} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [[$iterm getInst] getName]
    if {[dict exists $domains $driver] && [dict get $domains $driver] ne $domain} { return 1 }
  }
  return 0
}

# order flops along a strip: sub-columns of about 5 um, up and down in turn, so the chain starts and ends at the
# south edge where the scan pins are
proc snake_order {flops} {
  if {![llength $flops]} { return {} }
  set flops [lsort -real -index 1 $flops]
  set left [lindex $flops 0 1]
  set right [lindex $flops end 1]
  set columns [expr {max(2, 2 * int(($right - $left) / 10.0))}]
  set step [expr {($right - $left) / $columns + 1e-6}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $flops {
      if {int(([lindex $flop 1] - $left) / $step) == min($column, $columns - 1)} { lappend members $flop }
    }
    set members [lsort -real -index 2 $members]
    if {$column % 2} { set members [lreverse $members] }
    lappend ordered {*}$members
  }
  return $ordered
}

# The flops of one clock gate, or of the free clock, follow each other, and the gates in turn from west to east.
# A shift hop from one gate's subtree to another's meets a clock skew of up to 40 ps at FF, and such hops carried
# most of the hold buffers of run 013 (run 015).
proc strip_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1] / [llength $members]}]
    }
    lappend centres [list $net $x]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $centres] {
    lappend ordered {*}[snake_order [dict get $groups [lindex $entry 0]]]
  }
  return $ordered
}

# stitch the chains by location
# Chains 0 to 14 take the clk flops in vertical strips of equal count, chain 15 the reg_clk flops. Each chain runs
# from scan_in[i] to the AND gate in front of scan_out[i]. A chain that would end on the first stage of a
# synchronizer ends on its last other flop instead.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  set flops {clk {} reg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $domain]} {
      error "scan: [$inst getName] is clocked from $domain"
    }
    dict set domains [$inst getName] $domain
    set box [$inst getBBox]
    dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  set core_flops [lsort -real -index 1 [dict get $flops clk]]
  set chains {}
  set count [llength $core_flops]
  for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last [expr {($chain + 1) * $count / 15 - 1}]
    lappend chains [strip_order [lrange $core_flops $first $last]]
  }
  lappend chains [strip_order [dict get $flops reg_clk]]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set index 0
  foreach chain $chains {
    set domain [expr {$index == 15 ? "reg_clk" : "clk"}]
    set insts [lmap flop $chain { lindex $flop 0 }]
    for {set position [expr {[llength $insts] - 1}]} {$position > 0} {incr position -1} {
      if {![first_stage [lindex $insts $position] $domain $domains]} break
    }
    set insts [concat [lrange $insts 0 $position-1] [lrange $insts $position+1 end] [list [lindex $insts $position]]]

    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set gate_input NULL
    foreach iterm [$scan_out getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input getNet] eq $scan_in} { set gate_input $input }
      }
    }
    if {$gate_input eq "NULL"} {
      error "scan: no gate joins scan_in\[$index\] to scan_out\[$index\]"
    }
    $gate_input disconnect

    set previous $scan_in
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }
    $gate_input connect $previous
    puts "scan: chain $index on $domain, [llength $insts] flops"
    incr index
  }
}

# size the scan enable tree for its loads
# scan_en is held by case analysis in both modes, so timing and repair see no slew on its tree, while sign-off checks
# the slew at every SE pin. Each buffer and inverter of the tree gets at least one unit of drive for every 6 fF that
# it drives, wire counted at 0.2 fF a micron of the net's bounding box and 1 fF a pin. Hold cells that repair used
# as buffers there become plain buffers.
proc size_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sizes {INV {1 2 3 4 5 6 8 11 13} BUF {2 3 4 5 6f 8 10 12f 16f 24}}
  set nets [list [[$block findBTerm scan_en] getNet]]
  set resized 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[regexp {^HB\dxp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        set kind BUF
        set size 0
      } elseif {![regexp {^(INV|BUF)x(\d+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size vt]} {
        continue
      }
      set output [$inst findITerm Y]
      set load_net [$output getNet]
      if {$load_net eq "NULL"} continue
      lappend nets $load_net
      set xs {}
      set ys {}
      set pins 0
      foreach load [$load_net getITerms] {
        lassign [$load getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
        incr pins
      }
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set drive [expr {(0.2 * $span + $pins) / 6.0}]
      set wanted ""
      foreach choice [dict get $sizes $kind] {
        if {[string trimright $choice f] >= $drive} {
          set wanted $choice
          break
        }
      }
      if {$wanted eq ""} {
        set wanted [lindex [dict get $sizes $kind] end]
      }
      if {[string trimright $wanted f] <= [string trimright $size f]} continue
      $inst swapMaster [$db findMaster ${kind}x${wanted}_ASAP7_75t_$vt]
      incr resized
    }
  }
  puts "scan: $resized cells of the scan enable tree made stronger"
}
