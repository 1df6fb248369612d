source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# the stage's own obstructions off the held session's database
read_db $build/hidden_cut_held.odb
set block [ord::get_db_block]

set stream [open $build/hidden_cut_obstructions.txt]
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
  error "hidden_cut_open: $removed of the stage's [llength $listed] obstructions found"
}
puts "hidden_cut_open: $removed obstructions removed, [llength [$block getObstructions]] of the floorplan kept"

write_db $build/hidden_cut_open.odb
