# each signal port's rectangle drawn as metal of its own net
# The router's wire covers only part of a port's rectangle, and the GDS draws
# the rest on the pin purpose alone, so a chip wire that ends there would meet
# no metal. The rectangle is added to the routed wire of the port's net as a
# patch, which the DEF writes as a RECT of the net's wiring and the GDS
# streams as drawn metal. The nets stay regular, so the router's and
# sign-off's checks see the patches with the other wires. A port without wire
# that PIN_METAL_ALLOW does not name, or a named one with wire, stops the
# stage.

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
