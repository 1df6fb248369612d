# slews and arrivals at the pins of the clock nets that the stage rerouted
# CLOCK_DB is a final database, CLOCK_SPEF sign-off's parasitics of it at
# CLOCK_CORNER (SS, TT or FF), CLOCK_NETS the nets. One corner is read per
# session, so that each corner's timing is its own. The kit's Liberty gives
# time in picoseconds.
set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
foreach flavour {LVT RVT SLVT} {
  foreach part {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach ram {fakeram7_128x64 fakeram7_64x28 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize [info script]]] .. flow vti.sdc]

set block [ord::get_db_block]
foreach name $::env(CLOCK_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "clock: net $name is not in [file tail $::env(CLOCK_DB)]"
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins [$iterm getName]]
    puts [format "clock: %s %s %s slew %.3f ps arrival %.3f ps (min %.3f ps)" $corner $name [$iterm getName] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
