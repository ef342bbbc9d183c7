set_thread_count 1
set handoff $::env(FLOW_HANDOFF)
set view $::env(FLOW_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7

# liberty view of one corner
if {$view in {slow fast}} {
  read_liberty $handoff/quailfinch_md_$view.lib
  set cell [get_lib_cells quailfinch_md_$view/quailfinch_md]
  set roles [dict create]
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  set counts [lmap {role count} [lsort -stride 2 -index 0 $roles] { format "%s=%d" [string map {" " _} $role] $count }]
  puts "readback liberty $view: cell [get_name $cell], [llength [get_lib_pins -of_objects $cell]] pins, [join $counts " "]"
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
