source flow/setup.tcl
read_libraries {slow}
read_db $::env(FLOW_IR_DB)
set_wire_values

# instance power
# Each cell draws what a power table of a routed layout gives it, by name. Cells that the table does not name (new
# buffers of another run) draw the mean of their master there.
set table [open $::env(FLOW_IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  set power($name) $total
  if {![info exists master_sum($master)]} {
    set master_sum($master) 0.0
    set master_count($master) 0
  }
  set master_sum($master) [expr {$master_sum($master) + $total}]
  incr master_count($master)
}
close $table

# A macro draws what the requirements assume for it on top of its view's own power.
set macro_watts {fakeram7_64x256 2.5e-3 fakeram_256x128 2.5e-3 fakeram7_128x64 1.0e-3 fakeram7_256x32 1.0e-3}

set block [ord::get_db_block]
set by_name 0
set by_master 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[info exists power($name)]} {
    set watts $power($name)
    incr by_name
  } elseif {[info exists master_sum($master)]} {
    set watts [expr {$master_sum($master) / $master_count($master)}]
    incr by_master
  } else {
    continue
  }
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts "ir estimate: $by_name cells by name, $by_master by master"

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(FLOW_IR_OUT)/$net.voltage.csv
}

# worst cells of each net
foreach net {VDD VSS} {
  set points {}
  set file [open $::env(FLOW_IR_OUT)/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > 0.021} { lappend points [list $drop $name $x $y] }
  }
  close $file
  set points [lsort -real -decreasing -index 0 $points]
  puts "ir estimate $net: [llength $points] cells over 3%"
  foreach point [lrange $points 0 9] {
    puts [format "  %.2f%% %s (%s, %s)" [expr {100 * [lindex $point 0] / 0.7}] {*}[lrange $point 1 end]]
  }
}
