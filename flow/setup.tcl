set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macro_cells {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

set_thread_count 8

# libraries at the slow corner
set slow_libraries {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend slow_libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_cells {
  lappend slow_libraries $platform/lib/NLDM/$macro.lib
}
foreach library $slow_libraries {
  read_liberty $library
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

# constraints of both modes
proc read_constraints {} {
  global slow_libraries
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  define_scene func_slow -mode func -liberty $slow_libraries
  define_scene shift_slow -mode shift -liberty $slow_libraries
  set_scene func_slow
}

# wires
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# cells for repair
# Plain flops are barred once the scan swap has run, and clock gates come only from the RTL.
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFLQN* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
}
