set final $::env(FINAL)
set flow_lef $::env(FLOW_LEF)
set lef $::env(LEF)

read_db $final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  format %.*f [expr {[string length $dbu] - 1}] [expr {double($value) / $dbu}]
}

proc set_area {set} {
  set area 0.0
  foreach rect [odb::getRectangles $set] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  return $area
}

# the flow's abstract, whose pins stand and whose obstruction is opened again
set file [open $flow_lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set stop [string first "\n  END\nEND vti\n" $text]
if { $start < 0 || $stop < $start || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0 } {
  error "abstract: the flow's abstract has no single OBS section"
}
set sections {}
set name ""
foreach line [split [string range $text [expr {$start + 7}] $stop] "\n"] {
  if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
    set name $layer
    dict set sections $name {}
  } elseif { $name ne "" && [string trim $line] ne "" } {
    dict append sections $name "$line\n"
  }
}
if { [dict keys $sections] != {M1 M2 M3 M4 M5 M6 M7} } {
  error "abstract: the flow's obstruction names layers [dict keys $sections]"
}

read_lef -library $flow_lef
set master [[ord::get_db] findMaster vti]
if { $master == "NULL" } {
  error "abstract: the flow's abstract has no macro vti"
}
set obstruction {}
foreach box [$master getObstructions] {
  dict lappend obstruction [[$box getTechLayer] getName] \
    [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# openings
# The router keeps a wire at the wide-metal spacing from an obstruction (72 nm
# on M4 to M7), not at the minimum spacing by which the flow opens each pin,
# and finds no access point on a pin boxed in closer. Each pin is opened by
# the spacing that its layer asks next to a wide shape.
set die [$block getDieArea]
set openings {}
set cells {}
set grid [expr {5 * $dbu}]
foreach bterm [$block getBTerms] {
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      set wide [$layer getSpacing [$die dy] [$die dy]]
      set opening [list [expr {[$box xMin] - $wide}] [expr {[$box yMin] - $wide}] \
        [expr {[$box xMax] + $wide}] [expr {[$box yMax] + $wide}]]
      dict lappend openings $name [odb::newSetFromRect {*}$opening]
      lassign $opening x1 y1 x2 y2
      for { set column [expr {$x1 / $grid}] } { $column <= $x2 / $grid } { incr column } {
        for { set row [expr {$y1 / $grid}] } { $row <= $y2 / $grid } { incr row } {
          dict lappend cells "$name $column $row" [concat $net $opening]
        }
      }
    }
  }
}

# block metal in the openings
# Metal of another net in a pin's opening goes back into the obstruction, so
# that the chip's wires keep their spacing from it. A net's own metal within
# its own pin's opening is left open, since it continues the pin.
set kept {}
proc keep {net name x1 y1 x2 y2} {
  global cells grid kept
  set seen {}
  for { set column [expr {$x1 / $grid}] } { $column <= $x2 / $grid } { incr column } {
    for { set row [expr {$y1 / $grid}] } { $row <= $y2 / $grid } { incr row } {
      if { ![dict exists $cells "$name $column $row"] } {
        continue
      }
      foreach opening [dict get $cells "$name $column $row"] {
        lassign $opening owner ox1 oy1 ox2 oy2
        if { $x2 <= $ox1 || $x1 >= $ox2 || $y2 <= $oy1 || $y1 >= $oy2 || $opening in $seen } {
          continue
        }
        lappend seen $opening
        set piece [odb::newSetFromRect [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}] \
          [expr {min($x2, $ox2)}] [expr {min($y2, $oy2)}]]
        if { $owner eq $net } {
          dict lappend kept "$name $net open" $piece
        } else {
          dict lappend kept "$name $net closed" $piece
        }
      }
    }
  }
}

set layers [dict keys $openings]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $itr begin $wire
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $step] } {
        set shape [$step cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set point [$step cget -point]
          foreach box [$via getBoxes] {
            set name [[$box getTechLayer] getName]
            if { $name in $layers } {
              keep [$net getName] $name [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
                [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
            }
          }
        } elseif { [[$shape getTechLayer] getName] in $layers } {
          keep [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if { $name in $layers } {
            keep [$net getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      } elseif { [[$sbox getTechLayer] getName] in $layers } {
        keep [$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# obstruction
set body ""
foreach name [dict keys $sections] {
  append body "    LAYER $name ;\n"
  if { $name ni $layers } {
    append body [dict get $sections $name]
    continue
  }
  set before [odb::orSets [dict get $obstruction $name]]
  set opened [odb::subtractSet $before [odb::orSets [dict get $openings $name]]]
  set closed {}
  set shared 0
  foreach key [dict keys $kept "$name * closed"] {
    set net [lindex $key 1]
    set pieces [odb::orSets [dict get $kept $key]]
    if { [dict exists $kept "$name $net open"] } {
      set continued [odb::orSets [dict get $kept "$name $net open"]]
      if { [llength [odb::getRectangles [odb::andSet $pieces $continued]]] > 0 } {
        incr shared
      }
      set pieces [odb::subtractSet $pieces $continued]
    }
    if { [llength [odb::getRectangles $pieces]] > 0 } {
      lappend closed $pieces
    }
  }
  set after [odb::orSets [concat [list $opened] $closed]]
  set rects [odb::getRectangles $after]
  foreach rect $rects {
    append body "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
  puts [format "abstract: %s opened by %s um around %d pin shapes, %.2f um2 less obstruction" \
    $name [um [[$tech findLayer $name] getSpacing [$die dy] [$die dy]]] [llength [dict get $openings $name]] \
    [expr {([set_area $before] - [set_area $after]) / $dbu / $dbu}]]
  puts "abstract: $name metal of [llength $closed] nets in other pins' openings kept as obstruction"
  puts "abstract: $name metal of $shared nets left open where it continues its own pin inside another pin's opening"
}

set file [open $lef w]
puts -nonewline $file "[string range $text 0 $start]  OBS\n$body  END\nEND vti\n\nEND LIBRARY\n"
close $file
