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

# connections and places before the edits
source $flow/eco_procs.tcl
eco_snapshot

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

# hold left by the repair: delay cells
puts "eco: [eco_delay_cells eco_hold] delay cells in front of hold endpoints"

# legalization of new and resized cells, and their nets routed again
eco_legalize
puts "eco: [eco_take_off_changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
global_connect

write_db $build/eco_edit.odb
