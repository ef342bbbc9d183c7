lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# libraries
# The first library sets the units. Every threshold is given, so the mapper mixes them, and the macros come last.
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# cells
# Flops are mapped to DFFHQN and DFFLQN only, whose scan twins SDFH and SDFL have the same sizes and QN, so that
# layout swaps them one for one. The Q flops, the set-reset flop and latches have no scan twin.
# Clock gates are instantiated in the RTL and not inferred. The weakest sizes are barred as the platform bars them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFASRHQNx1*
  DHL* DLL*
}

# registers
# Registers keep their names and are not joined, because the sign-off checks pair them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# bus stations
# The stations and column taps stay modules, so that every cell of one carries its path and layout can hold it in
# its channel.
set_keep_hierarchy ring_station ring_row_end bus_station ring_tap ring_west_station

read_rtl -top quailfinch_md {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $reports/stages
report_results
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/checks.txt
write_netlist -flat -paths $netlist
