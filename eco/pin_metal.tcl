# Release 1.3: each signal port's rectangle drawn as metal of its own net
#
# The GDS of releases 1.0 to 1.2 draws a port's rectangle on the pin purpose
# only, and the block's wire covers the inner 18 to 68 nm of its 84 nm, so a
# chip wire that ends on the rest of the pin meets no metal (run record
# Chip-level read of the abstract). This stage adds the port's rectangle, on
# its layer, to the routed wire of the port's net as a patch, which the DEF
# writes as a RECT of the net's wiring and the GDS streams as drawn metal.
# Nothing else changes: no cell, placement, port, pin or other wire. The
# nets stay regular nets, so the router's and sign-off's checks see the
# patches with the net's other wires.
#
# Inputs: PIN_METAL_IN (release 1.2's final database), PIN_METAL_OUT (the
# database to write), PIN_METAL_ALLOW (ports whose net has no wire in the
# block). A port without wire that the list does not name, or a named one
# with wire, stops the stage.

read_db $::env(PIN_METAL_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

set stream [open $::env(PIN_METAL_ALLOW)]
set allowed {}
foreach line [split [read -nonewline $stream] \n] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } { continue }
  lappend allowed $line
}
close $stream

# the edge of the L that a port's rectangle lies on
proc edge_of {box die} {
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box getDX] > [$box getDY] } { return notch_west }
  return notch_south
}

set encoder [odb::dbWireEncoder]
set added [dict create]
set patches 0
set nets 0
set skipped {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getWire] == "NULL" } {
    lappend skipped [$bterm getName]
    continue
  }
  if { [$net isSpecial] } {
    error "pin_metal: port [$bterm getName] is on the special net [$net getName]"
  }
  incr nets
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      $encoder append [$net getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
        [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
      $encoder end
      dict incr added "[$layer getName] [edge_of $box $die]"
      incr patches
    }
  }
}

foreach name $skipped {
  if { $name ni $allowed } {
    error "pin_metal: port $name has no wire in the block and is not in $::env(PIN_METAL_ALLOW)"
  }
}
foreach name $allowed {
  if { $name ni $skipped } {
    error "pin_metal: $name is listed as a port without wire, but its net has wire"
  }
}

dict for {key count} $added { puts "pin_metal: $count patches on $key" }
puts "pin_metal: $patches patches on $nets nets; [llength $skipped] ports without wire: [join $skipped {, }]"

write_db $::env(PIN_METAL_OUT)
