# router shapes too close to cell layout that the router cannot judge
# QUERY_DB is the routed database, QUERY_SHAPES the survey of cell layout
# that the abstracts leave out (scripts/hidden_shapes.py) and QUERY_OUT the
# list written. A router shape is listed when it stands closer to a hidden
# shape than the layer's largest spacing in the kit's design rule manual (M1
# and M2 31 nm, V1 30 nm), as the Euclidean distance between rectangles, and
# when its V1 cut stands corner to corner, with no common projection, closer
# than 23 nm (V1.S.2) or anywhere closer than 18 nm (V1.S.1) to a V1 cut
# that the cell's abstract shows.
set db_file $::env(QUERY_DB)
set shapes_file $::env(QUERY_SHAPES)
set out_file $::env(QUERY_OUT)
foreach file [list $db_file $shapes_file] {
  if { ![file exists $file] } {
    error "query: $file is missing"
  }
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ranges {M1 31 V1 30 M2 31 V2 30 M3 31}
set rules {M1 M1.S V1 V1.S M2 M2.S V2 V2.S M3 M3.S}

# hidden shapes by master
set hidden {}
set stream [open $shapes_file]
while { [gets $stream line] >= 0 } {
  if { [string match #* $line] || [string trim $line] == "" } {
    continue
  }
  set fields [split $line \t]
  if { [llength $fields] != 6 || [lindex $fields 0] == "master" } {
    if { [lindex $fields 0] == "master" } {
      continue
    }
    error "query: line not understood in $shapes_file: $line"
  }
  lassign $fields master layer x0 y0 x1 y1
  if { ![dict exists $ranges $layer] } {
    error "query: no spacing range for layer $layer ($master)"
  }
  dict lappend hidden $master [list $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
close $stream
puts "query: [dict size $hidden] masters with hidden shapes"

# hidden shapes placed, binned by 1 um and by row
# query_place BOX INST: a box of the master's frame in die coordinates
proc query_place {box inst} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set bx0 [$bbox xMin]
  set by0 [$bbox yMin]
  set bx1 [$bbox xMax]
  set by1 [$bbox yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$bx0 + $x0}] [expr {$by0 + $y0}] [expr {$bx0 + $x1}] [expr {$by0 + $y1}]] }
    MX { return [list [expr {$bx0 + $x0}] [expr {$by1 - $y1}] [expr {$bx0 + $x1}] [expr {$by1 - $y0}]] }
    MY { return [list [expr {$bx1 - $x1}] [expr {$by0 + $y0}] [expr {$bx1 - $x0}] [expr {$by0 + $y1}]] }
    R180 { return [list [expr {$bx1 - $x1}] [expr {$by1 - $y1}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] }
    default { error "query: [$inst getName] has orientation [$inst getOrient]" }
  }
}

# cuts that the abstracts show, by master
# The router keeps 18 nm from another V1 cut (the technology LEF's cut
# spacing), the deck 23 nm corner to corner between cuts with M2 end caps
# (V1.S.2), so a router via can stand too close to a cut of the cell whose
# pin it lands on.
set cuts {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "V1" } {
            lappend boxes [list V1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == "V1" } {
        lappend boxes [list V1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [llength $boxes] > 0 } {
      dict set cuts [$master getName] $boxes
    }
  }
}
puts "query: [dict size $cuts] masters with V1 cuts in their abstract"

set bins {}
set binned {}
set placed 0
set instances 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set items {}
  if { [dict exists $hidden $master] } {
    foreach item [dict get $hidden $master] {
      lappend items [concat $item hidden]
    }
  }
  if { [dict exists $cuts $master] } {
    foreach item [dict get $cuts $master] {
      lappend items [concat $item shown]
    }
  }
  if { [llength $items] == 0 } {
    continue
  }
  incr instances
  foreach item $items {
    set layer [lindex $item 0]
    lassign [query_place [lrange $item 1 4] $inst] x0 y0 x1 y1
    set range [expr {[dict get $ranges $layer] * $dbu / 1000}]
    set entry [list $layer $x0 $y0 $x1 $y1 [$inst getName] $master [lindex $item 5]]
    incr placed
    dict set binned $layer 1
    for { set bx [expr {($x0 - $range) / 1000}] } { $bx <= ($x1 + $range) / 1000 } { incr bx } {
      for { set by [expr {($y0 - $range) / 270}] } { $by <= ($y1 + $range) / 270 } { incr by } {
        dict lappend bins $layer,$bx,$by $entry
      }
    }
  }
}
puts "query: $placed cell shapes in $instances instances"

# query_distance A B: Euclidean distance between two boxes, 0 when they touch
proc query_distance {a b} {
  lassign $a a0 a1 a2 a3
  lassign $b b0 b1 b2 b3
  set dx [expr {max(0, max($a0 - $b2, $b0 - $a2))}]
  set dy [expr {max(0, max($a1 - $b3, $b1 - $a3))}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# every wire and via box of every net against the bins
set hits {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
# query_box NET KIND LAYER BOX: the hidden shapes within range of one box
proc query_box {net kind layer box} {
  global bins binned ranges hits
  if { ![dict exists $binned $layer] } {
    return
  }
  lassign $box x0 y0 x1 y1
  set range [expr {[dict get $ranges $layer] * $::dbu / 1000}]
  set seen {}
  for { set bx [expr {$x0 / 1000}] } { $bx <= $x1 / 1000 } { incr bx } {
    for { set by [expr {$y0 / 270}] } { $by <= $y1 / 270 } { incr by } {
      if { ![dict exists $bins $layer,$bx,$by] } {
        continue
      }
      foreach entry [dict get $bins $layer,$bx,$by] {
        if { $entry in $seen } {
          continue
        }
        lappend seen $entry
        set distance [query_distance $box [lrange $entry 1 4]]
        if { [lindex $entry 7] == "shown" } {
          lassign $box a0 a1 a2 a3
          lassign [lrange $entry 1 4] b0 b1 b2 b3
          set corner [expr {min($a2, $b2) < max($a0, $b0) && min($a3, $b3) < max($a1, $b1)}]
          set close [expr {$distance < 18 * $::dbu / 1000 || ($corner && $distance < 23 * $::dbu / 1000)}]
          set rule [expr {$corner ? "V1.S.2" : "V1.S.1"}]
        } else {
          set close [expr {$distance < $range}]
          set rule [dict get $::rules $layer]
        }
        if { $close } {
          lappend hits [list [$net getName] $kind $layer $box $distance $entry $rule]
        }
      }
    }
  }
}

# query_via NET KIND VIA X Y: the boxes of a via placed at X Y
proc query_via {net kind via x y} {
  foreach vbox [$via getBoxes] {
    set box [list [expr {[$vbox xMin] + $x}] [expr {[$vbox yMin] + $y}] [expr {[$vbox xMax] + $x}] [expr {[$vbox yMax] + $y}]]
    query_box $net $kind [[$vbox getTechLayer] getName] $box
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $itr begin $wire
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $pshape] } {
        set shape [$pshape cget -shape]
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          query_via $net wire $via $x $y
        } else {
          query_box $net wire [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        lassign [$sbox getViaXY] x y
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        query_via $net special $via $x $y
      } else {
        query_box $net special [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# list by net
set stream [open $out_file w]
puts $stream "# generated by scripts/hidden_cut_query.tcl from [file tail $db_file] and [file tail $shapes_file]"
puts $stream "# net\tkind\tlayer\tbox_um\tdistance_nm\trule\tinstance\tmaster\tsource\tcell_box_um"
set nets {}
foreach hit [lsort -index 0 $hits] {
  lassign $hit name kind layer box distance entry rule
  lassign $entry - h0 h1 h2 h3 inst master source
  set um {}
  foreach value [concat $box] {
    lappend um [format %.3f [expr {$value / double($dbu)}]]
  }
  set hum {}
  foreach value [list $h0 $h1 $h2 $h3] {
    lappend hum [format %.3f [expr {$value / double($dbu)}]]
  }
  puts $stream [join [list $name $kind $layer $um [format %.1f [expr {$distance * 1000.0 / $dbu}]] \
    $rule $inst $master $source $hum] \t]
  dict set nets $name $kind
}
close $stream
set routed [llength [lsearch -all [dict values $nets] wire]]
puts "query: [llength $hits] router shapes within range, on [dict size $nets] nets ($routed routed, [expr {[dict size $nets] - $routed}] special)"

# after the stage, no routed shape may be left within range
if { [info exists ::env(QUERY_CLEAR)] && $routed > 0 } {
  error "query: $routed routed nets still too close to a cell shape ($out_file)"
}
