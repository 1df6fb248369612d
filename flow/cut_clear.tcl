source [file join [file dirname [info script]] corners.tcl]

# router cuts too close to the cells' own, cleared after the ECO rounds
# The technology LEF gives V1 one cut spacing of 18 nm, while the deck wants
# 23 nm corner to corner between cuts with M2 end caps (V1.S.2), so the
# router can land a via too close to a V1 cut of the cell whose pin it
# reaches (release 2.0's first final database: a via of
# clknet_leaf_71_core_clk 18.4 nm from a cut of an ICGx8DC_ASAP7_75t_L,
# found by make check-cuts). scripts/hidden_cut_query.tcl lists such vias on
# the second ECO round's database, and router shapes too close to cell
# layout that the abstracts leave out. Each listed cell shape gets a routing
# obstruction on its own layer, and each listed net loses its wires and is
# routed again by flow/eco_route.tcl; the open step then takes the stage's
# obstructions off the routed database. The method is that of release 1.2's
# metal-only ECO.
# CUT_STEP: def (the DEF that the survey of used masters reads), edit, open
set step $::env(CUT_STEP)

if { $step == "def" } {
  read_db $build/eco_fix.odb
  write_def $build/eco_fix.def
  exit
}

if { $step == "open" } {
  read_db $build/cut_clear.odb
  set block [ord::get_db_block]
  set stream [open $build/cut_clear_obstructions.txt]
  set listed [split [read -nonewline $stream] \n]
  close $stream
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $key in $listed } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if { $removed != [llength $listed] } {
    error "cut_clear: $removed of the stage's [llength $listed] obstructions found"
  }
  puts "cut_clear: $removed obstructions removed, [llength [$block getObstructions]] of the floorplan kept"
  write_db $build/cut_clear_open.odb
  exit
}

if { $step != "edit" } {
  error "cut_clear: unknown step $step"
}
read_db $build/eco_fix.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# The router keeps the layer's LEF spacing from an obstruction (18 nm on M1,
# V1 and M2), so the obstruction is the cell shape grown by the rest of the
# rule's range, and a new shape then stands at least the full range away.
set ranges {M1 31 V1 30 M2 31 V2 30 M3 31}

set stream [open $build/cut_clear_query.txt]
set nets {}
set shapes {}
while { [gets $stream line] >= 0 } {
  if { [string match #* $line] } {
    continue
  }
  lassign [split $line \t] name kind layer box distance rule inst master source cell
  if { $kind == "special" } {
    puts "cut_clear: special net $name within range of $master $inst on $layer, left as it is"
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

# The floorplan's obstructions over the notch of the L stay. This stage's
# own are listed, so that the open step takes off exactly those.
set stream [open $build/cut_clear_obstructions.txt w]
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
puts "cut_clear: $obstructions obstructions over cell shapes of [llength [lsort -unique [dict values $shapes]]] instances"

# wires off
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    error "cut_clear: listed net $name has no wire in the second round's database"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build/cut_clear_congestion.rpt
puts "cut_clear: [dict size $nets] nets to route again"

write_db $build/cut_clear_edit.odb
