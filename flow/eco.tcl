source [file join [file dirname [info script]] corners.tcl]

read_db $build/detail_route.odb
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# extracted timing of the routed block
foreach corner {slow fast} {
  read_spef -corner $corner $build/detail_route.spef
}
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
file delete $build/eco_taken_off.txt

# Incremental global route starts ahead of every edit, so that the nets of
# the clock buffers below get guides too. Two of them had none when it
# started after them, and stayed unrouted.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# connections before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock drivers of slow register clock pins
# Sign-off reads clock pin slew at the typical corner against 60 ps. A gate
# copy or leaf buffer whose registers see more than 55 ps at the slow corner
# is upsized.
set db [ord::get_db]
set stronger [dict create ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set drivers {}
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 55 } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { $driver != "" } {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if { [dict exists $stronger $master] } {
        dict set drivers [$inst getName] [list $inst [dict get $stronger $master]]
      }
    }
  }
}
foreach {name entry} $drivers {
  lassign $entry inst master
  $inst swapMaster [$db findMaster $master]
}
puts "eco: [dict size $drivers] clock drivers upsized"

# registers on long tree nets
# A few registers hang on a branch net of the tree rather than on a leaf, and
# routed, three of them read up to 86 ps of clock slew at the typical corner.
# Register clock pins over 70 ps at the slow corner on a tree buffer's net
# get a local buffer, the same as an early port leaf.
source $flow/port_clocks.tcl
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 70 } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { $driver != "" && ![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]] } {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
  }
}
puts "eco: [buffer_port_leaves $slow_pins eco_clkbuf_slew] clock buffers for slow register clock pins"

# port registers toward the mean arrival
# The tree stage placed them on placement estimates. A leaf whose port
# registers still come more than 20 ps early on extracted wires gets one
# more clock buffer, in up to three rounds. The last flop of each core_clk
# scan chain counts too, since its scan_out port is timed in functional mode
# as well, and the tree stage's trace leaves it out.
set registers [core_port_registers]
set ring_registers {}
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_registers [[sta::sta_to_db_inst $cell] getName] 1
}
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    if { [string match SDFH* [[$driver getMaster] getName]] } {
      if { ![dict exists $ring_registers [$driver getName]] && [$driver getName] ni $registers } {
        lappend registers [$driver getName]
      }
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "eco: [llength $registers] port registers with the scan chains' last flops"
set added 0
for { set round 0 } { $round < 3 } { incr round } {
  set early [early_port_leaves $registers 20]
  if { [dict size $early] == 0 } {
    break
  }
  incr added [buffer_port_leaves $early eco_clkbuf_port]
}
puts "eco: $added port register clock buffers"

# repair on extracted parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -max_iterations 200 -verbose
repair_timing -hold -hold_margin 3 -max_iterations 200 -verbose

# hold left by the repair
# repair_timing gives up on input-port registers clocked after the mean
# (RSZ-0064), though their setup has 400 ps to spare. Each endpoint still
# short of hold gets a delay cell in front of its pin, where setup has more
# than 150 ps, in at most two rounds.
set added 0
for { set round 0 } { $round < 2 } { incr round } {
  set names {}
  foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  foreach name $names {
    set pin [get_pins $name]
    if { [get_property $pin direction] != "input" || [get_property $pin slack_max] < 150 } {
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold_$added \
      -net_name eco_hold_net_$added -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
}
puts "eco: $added delay cells in front of hold endpoints"

# Cells that kept their master and place are locked, so that only new and
# resized cells are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $placed $name]
       && [dict get $placed $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abutted a routed register took the access point of its D
# pin (DRT-1231), so new and resized cells keep one site from every cell.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $placed $name] || [dict get $placed $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] != [net_pins $net] } {
    dict set changed $name $net
  }
}

foreach net [dict values $changed] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
global_connect

write_db $build/eco_edit.odb
