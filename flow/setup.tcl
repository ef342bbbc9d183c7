set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_cells {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
# Each corner has its own standard cell views. The macros have one typical view, which serves both corners under the
# derates of the constraints.
proc corner_libraries {corner} {
  global platform macro_cells
  set tag [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_cells {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  return $libraries
}

# Placement reads the slow corner alone. From the clock tree on, the fast corner is read too, for hold.
set corners {}
set libraries_read {}
proc read_libraries {names} {
  global corners libraries_read
  foreach corner $names {
    lappend corners $corner
    foreach library [corner_libraries $corner] {
      if {$library in $libraries_read} continue
      read_liberty $library
      lappend libraries_read $library
    }
  }
}

# physical views
proc read_physical_views {} {
  global platform macro_cells
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
  }
}

# constraints of both modes, a scene for each mode and corner read
proc read_constraints {} {
  global corners
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  foreach mode {func shift} {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
  set_scene func_[lindex $corners 0]
}

# constraints again once the tree stands
# The port budgets count from the mean clock arrival at the registers, which the constraints measure only when the
# tree is marked as built.
proc read_constraints_again {} {
  set ::clock_tree_built 1
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  set_scene func_[lindex $::corners 0]
}

# wires
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_wire_rc -clock -layer M5
}

# cells and price of repair
# Plain flops are barred once the scan swap has run, and clock gates come only from the RTL. The hold buffers HB1 to
# HB4 are freed from the platform's bar on the weakest sizes, because each gives the delay of two or three plain
# buffers in the crowded strips beside the west pins. The outline is fixed by the starting utilization and the core
# has over twice the cell area free, so repair may spend area on period at a higher price than its default, which
# took back the buffering of the long ring buses.
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFLQN* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  set_opt_config -area_per_period 20
}

# SLVT barred
# The repairs of the clock tree stage bring SLVT to about a quarter of the cells. Repairs after it pick only LVT and
# RVT, so the share stays below the 32% limit whatever they size.
proc bar_slvt {} {
  set_dont_use {*_ASAP7_75t_SL}
}

# share of SLVT cells among the standard cells, taps and fill left out
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  puts [format "threshold: %d SLVT of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
