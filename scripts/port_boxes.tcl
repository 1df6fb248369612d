# port_boxes.tcl: every signal port's rectangles of a database, for
# scripts/check_pin_metal.py
#   DB=final.odb OUT=ports.txt openroad -no_init -no_splash -exit port_boxes.tcl
# One line per rectangle: port NAME LAYER XMIN YMIN XMAX YMAX, in database
# units, after a line dbu UNITS_PER_MICRON.
read_db $::env(DB)
set block [ord::get_db_block]
set stream [open $::env(OUT) w]
puts $stream "dbu [$block getDefUnits]"
set count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "port [$bterm getName] [[$box getTechLayer] getName]\
 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr count
    }
  }
}
close $stream
puts "port boxes: $count rectangles of [llength [$block getBTerms]] ports"
