set platform $::env(PLATFORM_DIR)
set abstract $::env(ABSTRACT)
set netlist $::env(NETLIST)
set out $::env(OUT)
set threads [expr {min($::env(THREADS), 2)}]
file mkdir $out
set_thread_count $threads

set failures 0
proc fail {message} {
  global failures
  puts "FAIL abstract read: $message"
  incr failures
}

# technology and abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if { [catch {read_lef $abstract} message] } {
  fail "the abstract does not load: $message"
  exit 1
}
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set vti [$db findMaster vti]
if { $vti == "NULL" || ![$vti isBlock] } {
  fail "the abstract gives no block macro vti"
  exit 1
}
set layers {M1 M2 M3 M4 M5 M6 M7}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Every pin shape must stand on M1 to M7, since the chip has no layer above
# M7 either. A shape on a layer that the technology lacks is dropped by the
# reader, so the text is searched too.
set file [open $abstract]
set text [read $file]
close $file
foreach {line name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $text] {
  if { [$tech findLayer $name] == "NULL" || $name ni $layers } {
    fail "the abstract names layer $name"
  }
}
foreach mterm [$vti getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ni $layers } {
        fail "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
  if { $shapes == 0 } {
    fail "pin [$mterm getName] has no shape"
  }
}

# A pin that its own obstruction covers cannot be reached from outside.
set obstructions {}
foreach box [$vti getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach mterm [$vti getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set name [[$box getTechLayer] getName]
      if { ![dict exists $obstructions $name] } {
        continue
      }
      set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [llength [odb::getRectangles [odb::andSet $pin [odb::orSets [dict get $obstructions $name]]]]] > 0 } {
        fail "pin [$mterm getName] is covered by the obstruction on $name"
      }
    }
  }
}
if { $failures > 0 } {
  exit 1
}
set vti_width [$vti getWidth]
set vti_height [$vti getHeight]
puts "abstract read: vti is [um $vti_width] x [um $vti_height] um with [llength [$vti getMTerms]] pins"

# die
# The block's origin sits on a common multiple of every track pitch
# (8.64 um), so that its pins stay on the chip's tracks.
set margin [expr {round(17.28 * $dbu)}]
set die_width [expr {round(285.12 * $dbu)}]
set die_height [expr {round(267.84 * $dbu)}]

# texture filter stand-in
# It fills the notch less a routing channel along both inner edges and
# reaches past the block's bounding box to the north and east. Each pin
# faces one filter output pin of the block across the channel.
set filter_x [expr {round(146.88 * $dbu)}]
set filter_y [expr {round(138.24 * $dbu)}]
set filter_width [expr {round(120.96 * $dbu)}]
set filter_height [expr {round(112.32 * $dbu)}]
set depth [expr {round(0.084 * $dbu)}]

set filter_pins {}
foreach mterm [$vti getMTerms] {
  if { ![string match fo_* [$mterm getName]] } {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  if { $layer == "M5" } {
    set x [expr {[$box xMin] + $margin - $filter_x}]
    set rect [list $x 0 [expr {$x + [$box getDX]}] $depth]
  } else {
    set y [expr {[$box yMin] + $margin - $filter_y}]
    set rect [list 0 $y $depth [expr {$y + [$box getDY]}]]
  }
  lappend filter_pins [list [$mterm getName] $layer $rect]
}
if { [llength $filter_pins] == 0 } {
  fail "the abstract has no filter output pin"
  exit 1
}

set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
append lef "MACRO texture_filter_stand_in\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
append lef "  SIZE [um $filter_width] BY [um $filter_height] ;\n"
foreach pin $filter_pins {
  lassign $pin name layer rect
  append lef "  PIN $name\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;\n"
  append lef "        RECT [join [lmap value $rect {um $value}]] ;\n    END\n  END $name\n"
}
append lef "  OBS\n"
# Each pin is opened by its layer's spacing to a wide shape, since the
# router keeps that spacing from an obstruction and finds no access point on
# a pin boxed in closer.
set body [odb::newSetFromRect 0 0 $filter_width $filter_height]
foreach name $layers {
  set space [[$tech findLayer $name] getSpacing $filter_height $filter_height]
  set openings {}
  foreach pin $filter_pins {
    lassign $pin pin_name layer rect
    if { $layer == $name } {
      lassign $rect x1 y1 x2 y2
      lappend openings [odb::newSetFromRect [expr {$x1 - $space}] [expr {$y1 - $space}] \
        [expr {$x2 + $space}] [expr {$y2 + $space}]]
    }
  }
  set shape $body
  if { [llength $openings] > 0 } {
    set shape [odb::subtractSet $body [odb::orSets $openings]]
  }
  append lef "    LAYER $name ;\n"
  foreach rect [odb::getRectangles $shape] {
    append lef "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
}
append lef "  END\nEND texture_filter_stand_in\n\nEND LIBRARY\n"
set file [open $out/texture_filter_stand_in.lef w]
puts -nonewline $file $lef
close $file
read_lef $out/texture_filter_stand_in.lef

# chip top
read_verilog $netlist
if { [catch {link_design abstract_chip_top} message] } {
  fail "the chip top does not link: $message"
  exit 1
}
set block [ord::get_db_block]
initialize_floorplan -die_area "0 0 [um $die_width] [um $die_height]" \
  -core_area "0 0 [um $die_width] [um $die_height]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set vti_inst [$block findInst u_vti]
set filter_inst [$block findInst u_filter]

# macro placement
# place_macro judges overlap by the bounding boxes that LEF SIZE gives, so
# the filter in the notch needs -allow_overlap. Whether the two macros
# really collide is measured on their shapes below.
place_macro -macro_name u_vti -location "[um $margin] [um $margin]" -exact
if { [catch {place_macro -macro_name u_filter -location "[um $filter_x] [um $filter_y]" -exact} message] } {
  puts "abstract read: place_macro refuses the filter in the notch without -allow_overlap ($message)"
  place_macro -macro_name u_filter -location "[um $filter_x] [um $filter_y]" -exact -allow_overlap
} else {
  puts "abstract read: place_macro takes the filter in the notch without -allow_overlap"
}

# shapes of a placed macro by layer, obstructions and pins together
# Both macros stand in R0, so a shape moves by the origin alone.
proc instance_shapes {inst} {
  lassign [$inst getOrigin] x y
  set shapes {}
  set boxes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    dict lappend shapes [[$box getTechLayer] getName] [odb::newSetFromRect [expr {[$box xMin] + $x}] \
      [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

set vti_box [$vti_inst getBBox]
set filter_box [$filter_inst getBBox]
set shared_x [expr {min([$vti_box xMax], [$filter_box xMax]) - max([$vti_box xMin], [$filter_box xMin])}]
set shared_y [expr {min([$vti_box yMax], [$filter_box yMax]) - max([$vti_box yMin], [$filter_box yMin])}]
if { $shared_x <= 0 || $shared_y <= 0 } {
  fail "the filter's bounding box does not overlap the block's, so the notch is not tried"
} else {
  puts [format "abstract read: the bounding boxes overlap over %.1f um2" [expr {double($shared_x) * $shared_y / $dbu / $dbu}]]
}
set vti_shapes [instance_shapes $vti_inst]
set filter_shapes [instance_shapes $filter_inst]
foreach name $layers {
  if { ![dict exists $vti_shapes $name] || ![dict exists $filter_shapes $name] } {
    continue
  }
  set common [odb::getRectangles [odb::andSet [odb::orSets [dict get $vti_shapes $name]] [odb::orSets [dict get $filter_shapes $name]]]]
  if { [llength $common] > 0 } {
    set rect [lindex $common 0]
    fail "the filter collides with the block on $name in [llength $common] places, first at [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
  }
}

# die pins
# Each port faces its block pin on the die's edge, on the pin's layer. The
# scan outputs leave at the north edge instead, so that their nets must run
# around the L and show whether the router keeps out of it.
set scan_x [expr {round(60.0 * $dbu)}]
set pitch [expr {round(0.192 * $dbu)}]
foreach bterm [$block getBTerms] {
  set iterm ""
  foreach candidate [[$bterm getNet] getITerms] {
    if { [$candidate getInst] == $vti_inst } {
      set iterm $candidate
    }
  }
  if { $iterm == "" } {
    fail "port [$bterm getName] reaches no block pin"
    continue
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set bpin [odb::dbBPin_create $bterm]
  if { [string match scan_out* [$bterm getName]] } {
    regexp {\[(\d+)\]} [$bterm getName] match bit
    set x [expr {$scan_x + $bit * $pitch}]
    set rect [list $x [expr {$die_height - $depth}] [expr {$x + [$box dx]}] $die_height]
  } elseif { [$box xMin] == [$vti_box xMin] } {
    set rect [list 0 [$box yMin] $depth [$box yMax]]
  } elseif { [$box yMin] == [$vti_box yMin] } {
    set rect [list [$box xMin] 0 [$box xMax] $depth]
  } elseif { [$box yMax] == [$vti_box yMax] } {
    set rect [list [$box xMin] [expr {$die_height - $depth}] [$box xMax] $die_height]
  } else {
    fail "block pin [$bterm getName] is on no outer edge"
    continue
  }
  odb::dbBox_create $bpin $layer {*}$rect
  $bpin setPlacementStatus FIRM
}

# placement check with every pin placed
# check_placement does not compare blocks with each other, so it passes here
# and also with the filter laid over an arm of the L.
if { [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message] } {
  fail "check_placement: $message"
} else {
  puts "abstract read: check_placement reports no violation"
}

# chip supply
# pdngen drops straps that meet the block's stripes on M7 alone as floating
# shapes, since it counts only vias as connections and the chip adds no via
# inside the block, so the straps are written as special wires. Each strap
# is as wide as its stripe and in line with it, from the chip's M6 rails in
# the margins up to the stripe's end, and joins the rails by V6 cuts outside
# the block.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via [$tech findVia VIA67]
set rail_width [expr {round(0.544 * $dbu)}]
set rails [dict create \
  VSS [list [expr {round(4.32 * $dbu)}] [expr {$die_height - round(4.32 * $dbu) - $rail_width}]] \
  VDD [list [expr {round(8.64 * $dbu)}] [expr {$die_height - round(8.64 * $dbu) - $rail_width}]]]
set cut_pitch [expr {round(0.11 * $dbu)}]

foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set wire [odb::dbSWire_create $net ROUTED]

  lassign [dict get $rails $name] south north
  foreach low [list $south $north] {
    odb::dbSBox_create $wire $m6 0 $low $die_width [expr {$low + $rail_width}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m6 0 $low $rail_width [expr {$low + $rail_width}]
    $bpin setPlacementStatus FIRM
  }

  foreach mpin [[$vti findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getDY] < $dbu } {
        continue
      }
      set x1 [expr {[$box xMin] + $margin}]
      set x2 [expr {[$box xMax] + $margin}]
      set top [expr {[$box yMax] + $margin}]
      if { [$box yMax] == $vti_height } {
        set top [expr {$north + $rail_width}]
      }
      odb::dbSBox_create $wire $m7 $x1 $south $x2 $top STRIPE
      set ends [list $south]
      if { $top > $north } {
        lappend ends $north
      }
      foreach low $ends {
        set center [expr {($x1 + $x2) / 2}]
        for { set dx -2 } { $dx <= 2 } { incr dx } {
          for { set dy -2 } { $dy <= 2 } { incr dy } {
            odb::dbSBox_create $wire $via [expr {$center + $dx * $cut_pitch}] \
              [expr {$low + $rail_width / 2 + $dy * $cut_pitch}] STRIPE
          }
        }
      }
    }
  }
}
add_global_connection -net VDD -inst_pattern u_vti -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_vti -pin_pattern {^VSS$} -ground
global_connect

# supply stripes under the chip's straps
# check_power_grid sees the block's supply pin as one terminal, so it passes
# while any one stripe is fed. Each stripe is therefore counted on its own.
set m7_obstruction [odb::orSets [lmap box [$vti getObstructions] {
  if { [[$box getTechLayer] getName] != "M7" } {
    continue
  }
  odb::newSetFromRect [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]]
foreach name {VDD VSS} {
  if { [catch {check_power_grid -net $name -error_file $out/power_grid_$name.rpt} result] || $result != 1 } {
    fail "check_power_grid -net $name: $result"
  }

  set straps {}
  set vias 0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        if { [$box xMax] > [$vti_box xMin] && [$box xMin] < [$vti_box xMax]
             && [$box yMax] > [$vti_box yMin] && [$box yMin] < [$vti_box yMax] } {
          incr vias
        }
      } elseif { [$box getTechLayer] == $m7 } {
        lappend straps $box
        set inside [odb::andSet [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $m7_obstruction]
        if { [llength [odb::getRectangles $inside]] > 0 } {
          fail "a $name strap at x [um [$box xMin]] runs over the block's M7 obstruction"
        }
      }
    }
  }
  if { $vias > 0 } {
    fail "$vias $name vias of the chip stand inside the block"
  }

  set stripes 0
  set fed 0
  foreach mpin [[$vti findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getDY] < $dbu } {
        continue
      }
      incr stripes
      set x1 [expr {[$box xMin] + $margin}]
      set x2 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMin] + $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      set covered 0
      foreach strap $straps {
        if { [$strap xMin] < $x2 && [$strap xMax] > $x1 && [$strap yMin] < $y2 && [$strap yMax] > $y1 } {
          if { [$strap xMin] < $x1 || [$strap xMax] > $x2 } {
            fail "the $name strap at x [um [$strap xMin]] is wider than the stripe at x [um $x1]"
          } elseif { [$strap yMin] <= $y1 && [$strap yMax] >= $y2 } {
            set covered 1
          }
        }
      }
      if { $covered } {
        incr fed
      } else {
        fail "the $name stripe at x [um $x1] has no strap along its length"
      }
    }
  }
  puts "abstract read: $fed of $stripes $name stripes lie under a chip strap along their whole length"
  if { $stripes == 0 } {
    fail "the block has no $name stripe"
  }
}

# routing
# Congestion of the global route is reported but not fatal, since the
# detailed router decides.
set_routing_layers -signal M2-M7
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
if { [file exists $out/congestion.rpt] } {
  set file [open $out/congestion.rpt]
  puts "abstract read: global_route ends with [regexp -all -line {^violation type:} [read $file]] congested gcells"
  close $file
}
if { [catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message] } {
  fail "detailed_route stopped with $message (see the log for the pin)"
  exit 1
}
write_db $out/routed.odb

# router markers
set markers -1
if { [file exists $out/route_drc.rpt] } {
  set file [open $out/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set drvs [detailed_route_num_drvs]
puts "abstract read: detailed_route left $drvs violations, $markers markers in route_drc.rpt"
if { $markers != 0 || $drvs != 0 } {
  fail "detailed_route left $drvs violations ($markers markers)"
}

# die pins without access point
# detailed_route stops with DRT-0073 at a macro pin that has no access point,
# so a finished route leaves only the die pins to count.
set access_missing 0
set die_pins 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] isSpecial] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    incr die_pins
    if { [llength [$bpin getAccessPoints]] == 0 } {
      fail "die pin [$bterm getName] has no access point"
      incr access_missing
    }
  }
}
puts "abstract read: $access_missing of $die_pins die pins without access point"

# wire shapes of a net as {layer x1 y1 x2 y2}, a via as its two layers at one point
# The router's patches (RECT) lie on its own wires and add no connection, so
# they are skipped.
# Decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 12 the end.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while { [set op [$decoder next]] != 12 } {
    switch -- $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set last ""
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if { $last != "" } {
          lassign $last x0 y0
          set half [expr {[$layer getWidth] / 2}]
          lappend shapes [list [$layer getName] [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $last x y
        set pair {}
        foreach box [$via getBoxes] {
          set via_layer [$box getTechLayer]
          if { [$via_layer getType] == "ROUTING" } {
            lappend pair [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        lappend shapes [list via {*}$pair]
        set layer [$decoder getLayer]
      }
    }
  }
  return $shapes
}

proc touches {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  expr {$layer_a == $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# routed nets
# A net is routed when its wire forms one piece that touches every terminal.
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  incr signal_nets
  set terminals {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getOrigin] x y
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
    lappend terminals $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals $boxes
  }
  if { [$net getWire] == "NULL" } {
    fail "net [$net getName] is not routed"
    continue
  }

  # pieces: each wire shape, a via standing for its two layer boxes
  set pieces {}
  foreach shape [wire_shapes [$net getWire]] {
    if { [lindex $shape 0] == "via" } {
      lappend pieces [lrange $shape 1 end]
    } else {
      lappend pieces [list $shape]
    }
  }
  set reached [lrepeat [llength $pieces] 0]
  set queue {}
  if { [llength $pieces] > 0 } {
    lset reached 0 1
    set queue {0}
  }
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach index [lsearch -all $reached 0] {
      foreach a [lindex $pieces $current] {
        foreach b [lindex $pieces $index] {
          if { [touches $a $b] && ![lindex $reached $index] } {
            lset reached $index 1
            lappend queue $index
          }
        }
      }
    }
  }
  set whole [expr {[llength $pieces] > 0 && [lsearch $reached 0] < 0}]
  foreach boxes $terminals {
    set found 0
    foreach piece $pieces {
      foreach a $piece {
        foreach b $boxes {
          if { [touches $a $b] } {
            set found 1
          }
        }
      }
    }
    if { !$found } {
      set whole 0
    }
  }
  if { $whole } {
    incr routed
  } else {
    fail "net [$net getName] is open"
  }
}
puts "abstract read: $routed of $signal_nets signal nets routed in one piece to every terminal"

# detour of the scan outputs around the L
set lengths {}
foreach bterm [$block getBTerms] {
  set wire [[$bterm getNet] getWire]
  if { ![string match scan_out* [$bterm getName]] || $wire == "NULL" } {
    continue
  }
  set length 0
  foreach shape [wire_shapes $wire] {
    lassign $shape name x1 y1 x2 y2
    if { $name != "via" } {
      incr length [expr {max($x2 - $x1, $y2 - $y1)}]
    }
  }
  lappend lengths $length
}
if { [llength $lengths] > 0 } {
  puts [format "abstract read: the scan output nets run %.1f to %.1f um" \
    [expr {double([tcl::mathfunc::min {*}$lengths]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$lengths]) / $dbu}]]
}

if { $failures > 0 } {
  puts "abstract read: $failures failures"
  exit 1
}
puts "abstract read: passed"
