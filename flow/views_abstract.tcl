set build $::env(BUILD)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

read_db $build/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}

# netlist without fillers and taps, which have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/vti.v.part

# die outline
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for { set index 0 } { $index < [$points size] } { incr index } {
  set point [$points get $index]
  lappend outline [$point getX] [$point getY]
}
# odb closes the ring with the first corner again
if { [lrange $outline 0 1] == [lrange $outline end-1 end] } {
  set outline [lrange $outline 0 end-2]
}
if { [llength $outline] != 12 } {
  error "views_abstract: the die outline has [expr {[llength $outline] / 2}] corners, not the six of the L"
}

# The abstract is written in die coordinates, which are the macro's only with
# the die's origin at 0 0.
set die [$block getDieArea]
if { [$die xMin] != 0 || [$die yMin] != 0 } {
  error "views_abstract: the die starts at [$die xMin] [$die yMin], not at the origin"
}

# the L as a set of rectangles, one band between each pair of corner heights
set heights [lsort -integer -unique [lmap {x y} $outline {set y}]]
set bands {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach {x1 y1} $outline {x2 y2} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    if { $x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2) } {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend bands [odb::newSetFromRect $left $low $right $high]
  }
}
set shape [odb::orSets $bands]

# abstract
# write_abstract_lef gives the pins, the supply stripes and the macro's
# size, but its obstruction covers the whole bounding box, notch included.
# That obstruction is replaced by the L on each of M1 to M7, opened by one
# spacing around every pin, so that the chip's wires and straps can reach them.
set raw $views/vti.lef.part
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
if { $start < 0 || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0 } {
  error "views_abstract: write_abstract_lef gave no single OBS section"
}

proc um {value} {
  global dbu
  format %.*f [expr {[string length $dbu] - 1}] [expr {double($value) / $dbu}]
}

set obstruction "\n  OBS\n"
foreach name $layers {
  set layer [$tech findLayer $name]
  set openings {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] == $layer } {
          set space [$layer getSpacing]
          lappend openings [odb::newSetFromRect [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
      }
    }
  }
  append obstruction "    LAYER $name ;\n"
  if { [llength $openings] == 0 } {
    append obstruction "      POLYGON [join [lmap value $outline {um $value}]] ;\n"
  } else {
    foreach rect [odb::getRectangles [odb::subtractSet $shape [odb::orSets $openings]]] {
      append obstruction "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
    }
  }
}
append obstruction "  END\nEND vti\n\nEND LIBRARY\n"

set lef $views/vti.lef
set file [open $raw w]
puts -nonewline $file "[string range $text 0 $start][string range $obstruction 1 end]"
close $file

# read the abstract back and hold it to the database
# Every port must come back as a pin of the same use on the same layer and
# boxes, every obstruction must lie on M1 to M7 inside the L, and the text
# must name no layer above M7.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL abstract: $message"
  incr failures
}

set file [open $raw]
set text [read $file]
close $file
foreach {line name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $text] {
  if { [regexp {^(V7|M8|V8|M9|V9|Pad)$} $name] } {
    fail "the abstract names layer $name"
  }
}
set polygon "POLYGON [join [lmap value $outline {um $value}]] ;"
set polygons [regexp -all -- [string map {. \\.} $polygon] $text]
puts "abstract: the L stands as an obstruction polygon on $polygons layers"
if { $polygons == 0 } {
  fail "no obstruction polygon follows the die outline"
}

read_lef -library $raw
set master [[ord::get_db] findMaster vti]
if { $master == "NULL" } {
  error "views_abstract: the abstract has no macro vti"
}
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  fail "size [um [$master getWidth]] x [um [$master getHeight]] against the die's [um [$die dx]] x [um [$die dy]]"
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if { $mterm == "NULL" } {
    fail "port $name has no pin"
    continue
  }
  if { [$mterm getSigType] != [$bterm getSigType] || [$mterm getIoType] != [$bterm getIoType] } {
    fail "pin $name is [$mterm getSigType] [$mterm getIoType], the port [$bterm getSigType] [$bterm getIoType]"
  }
  set wanted {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [lsort $wanted] != [lsort $found] } {
    fail "pin $name has [llength $found] boxes that differ from the port's [llength $wanted]"
  }
}
if { [llength [$master getMTerms]] != [llength [$block getBTerms]] } {
  fail "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports"
}

set whole 0.0
foreach rect [odb::getRectangles $shape] {
  set whole [expr {$whole + double([$rect dx]) * [$rect dy]}]
}
set notch [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $shape]
set covered {}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if { $name ni $layers } {
    fail "obstruction on $name"
    continue
  }
  dict lappend covered $name [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name $layers {
  if { ![dict exists $covered $name] } {
    fail "no obstruction on $name"
    continue
  }
  set union [odb::orSets [dict get $covered $name]]
  if { [llength [odb::getRectangles [odb::andSet $union $notch]]] > 0 } {
    fail "the obstruction on $name reaches into the notch"
  }
  set area 0.0
  foreach rect [odb::getRectangles $union] {
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  puts [format "abstract: %s obstructed over %.1f%% of the L" $name [expr {100 * $area / $whole}]]
}

foreach net {VDD VSS} {
  set count 0
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] != "M7" } {
        fail "supply pin $net has a shape on [[$box getTechLayer] getName]"
      }
      incr count
    }
  }
  puts "abstract: $net has $count stripes on M7"
}

if { $failures > 0 } {
  error "views_abstract: $failures failures in the abstract"
}
file rename -force $raw $lef
file rename -force $views/vti.v.part $views/vti.v
