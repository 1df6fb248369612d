source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# metal-only ECO on release 1.1's final database: router vias too close to
# cell cuts
# The technology LEF gives V1 one cut spacing of 18 nm, while the deck
# wants 23 nm corner to corner between cuts with M2 end caps (V1.S.2), so
# the router can land a via too close to a V1 cut of the cell whose pin it
# reaches (releases 1.0 and 1.1: V1.S.2 at 121.23, 67.33, a via of
# clknet_leaf_635_core_clk 20.6 nm from a cut of the CLK pin of an
# ICGx8DC_ASAP7_75t_L). The query (eco/hidden_cut_query.tcl) lists such
# vias, and router shapes too close to cell layout that the abstracts leave
# out (none in the kit's cells that the block uses). Each listed cell shape
# gets a routing obstruction on its own layer, and each listed net loses its
# wires and is routed again in the held session, as release 1.1's rounds
# are.
read_db $::env(RELEASE_BUILD)/final.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# The router keeps the layer's LEF spacing from an obstruction (18 nm on M1,
# V1 and M2), so the obstruction is the cell shape grown by the rest of the
# rule's range, and a new shape then stands at least the full range away.
set ranges {M1 31 V1 30 M2 31 V2 30 M3 31}

set stream [open $build/hidden_cut_query.txt]
set nets {}
set shapes {}
while { [gets $stream line] >= 0 } {
  if { [string match #* $line] } {
    continue
  }
  lassign [split $line \t] name kind layer box distance rule inst master source cell
  if { $kind == "special" } {
    puts "hidden_cut: special net $name within range of $master $inst on $layer, left as it is"
    continue
  }
  dict set nets $name 1
  if { $source == "shown" } {
    dict set shapes [list $layer $cell 23] $inst
  } else {
    dict set shapes [list $layer $cell [dict get $ranges $layer]] $inst
  }
}
close $stream
if { [dict size $nets] == 0 } {
  error "hidden_cut: the query lists no routed net"
}

# The floorplan's obstructions over the notch of the L stay. This stage's
# own are listed, so that the last step takes off exactly those.
set stream [open $build/hidden_cut_obstructions.txt w]
set obstructions 0
dict for {key inst} $shapes {
  lassign $key lname cell range
  set layer [$tech findLayer $lname]
  set grow [expr {$range * $dbu / 1000 - [$layer getSpacing]}]
  lassign $cell x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
    [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
  odb::dbObstruction_create $block $layer {*}$box
  puts $stream [concat $lname $box]
  incr obstructions
}
close $stream
puts "hidden_cut: $obstructions obstructions over cell shapes of [llength [lsort -unique [dict values $shapes]]] instances"

# wires off
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    error "hidden_cut: listed net $name has no wire in the start database"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build/hidden_cut_congestion.rpt
puts "hidden_cut: [dict size $nets] nets to route again"

write_db $build/hidden_cut_edit.odb
