source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# History: make ran an earlier form of this script at commit 40e3254 (third
# attempt at release 1.1's open margins). Its database routed with no router
# marker, but sign-off found three shorts (LVS) and M3, M4 and M5 spacing
# markers (DRC): the router does not judge a held shape against a new cell's
# layout (release 1.0 clock wires on M2 crossed two new flip-flops), nor the
# end-of-line and corner rules of a held wire's edges, and its new wires
# stood too close to some held ones. This form (fourth attempt) leaves what
# markers its capped passes don't clear to a plain router session on the
# restored database (eco/feedback_enable_repair.tcl), keeps the tracks beside
# held clock wires free while it routes, and in the second round releases
# only the nets over cells that the round resized or moved. The run record
# Feedback enable ECO (release 1.1) describes the attempts.

# routing of one round of the functional ECO, with release 1.0's wires held
# ECO_STAGE names the round (feedback_enable or feedback_enable_fix). The
# round's edit session took the wires off every net whose pins changed or
# moved. Routed as release 1.0's ECO rounds are, the router also rerouted
# about 2,000 untouched nets beside the changed ones, some of them beside the
# tag macro's clock wires, whose hold margin fell (release 1.1's first clean
# run). Here every net that still has its wires is made special for
# the router's session, with its wires' shapes as special wires, so that the
# router sees them as fixed shapes and routes only the nets without wires.
# Afterwards each held net gets its own wire back, unchanged, and is a
# regular net again. The wire objects are detached from their nets while
# the router runs and attached again after it.
set stage $::env(ECO_STAGE)
read_db $build/${stage}_edit.odb
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set_routing_layers -signal M2-M7 -clock M4-M7

# nets listed by earlier attempts (at a pin without access point, or in or
# near a marker) lose their wires and route
set taken_off {}
if { [file exists $build/${stage}_taken_off.txt] } {
  set stream [open $build/${stage}_taken_off.txt]
  set taken_off [read -nonewline $stream]
  close $stream
  global_route -start_incremental
  foreach name $taken_off {
    if { [$block findNet $name] == "NULL" } {
      error "$stage: listed net $name is not in the database"
    }
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "$stage: wires of [llength $taken_off] nets taken off"
}

# clock nets: a pin of the kit's clock use, a macro's clock pin, the tree's
# nets and the clock ports' nets
proc route_is_clock {net} {
  if { [string match clknet_* [$net getName]] || [$net getName] in {core_clk ring_clk} } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] == "CLOCK"
         || ([$mterm getName] == "clk" && [string match fakeram* [[$mterm getMaster] getName]]) } {
      return 1
    }
  }
  return 0
}

# route_bins BOXES: boxes {x0 y0 x1 y1 id} binned by 1 um across and by row
proc route_bins {boxes} {
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for { set bx [expr {$x0 / 1000}] } { $bx <= $x1 / 1000 } { incr bx } {
      for { set by [expr {$y0 / 270}] } { $by <= $y1 / 270 } { incr by } {
        dict lappend bins $bx,$by $box
      }
    }
  }
  return $bins
}

# route_wire_hits WIRE BINS LAYERS ?ALL?: the ids of the binned boxes that a
# shape of WIRE on one of LAYERS (a via by its bottom layer) overlaps; only
# the first unless ALL is 1
proc route_wire_hits {wire bins layers {all 0}} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  set hits {}
  while { ($all || [llength $hits] == 0) && [$itr getNextPath $path] } {
    while { ($all || [llength $hits] == 0) && [$itr getNextShape $pshape] } {
      set shape [$pshape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if { $layer ni $layers } {
        continue
      }
      set sx0 [$shape xMin]
      set sy0 [$shape yMin]
      set sx1 [$shape xMax]
      set sy1 [$shape yMax]
      for { set bx [expr {$sx0 / 1000}] } { $bx <= $sx1 / 1000 } { incr bx } {
        for { set by [expr {$sy0 / 270}] } { $by <= $sy1 / 270 } { incr by } {
          if { ![dict exists $bins $bx,$by] } {
            continue
          }
          foreach box [dict get $bins $bx,$by] {
            lassign $box x0 y0 x1 y1 id
            if { $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0 && $id ni $hits } {
              lappend hits $id
            }
          }
        }
      }
    }
  }
  return $hits
}

# neighbours released
# With every untouched wire held, the router met the new cells' pins under
# release 1.0's M1 and M2 wires that cross the sites where the cells now
# stand, and after 13 passes still had 390 markers, most of them M2 shorts
# (development run of this stage). A held net that is no clock net and has
# an M1, V1 or M2 shape over a pin of a cell of the ECO on a net to route,
# 18 nm around the pin, loses its wire and is routed with the changed nets
# (809 nets in the first round; the rule of commit 40e3254, the whole cell
# 36 nm around, released 1,097 and took the nets rerouted near their goal).
# Clock nets are not released here: their coupling is what the stage must not
# change. In the second round only the cells that it resized or moved count:
# the others stand where the first round's router already routed round them
# (at commit 40e3254 the second round released 503 nets over 100 unchanged
# cells, and then 1,436 more near its markers).
set cells {}
set boxes {}
set lists [list $build/feedback_enable_added.txt]
if { $stage == "feedback_enable_fix" } {
  lappend lists $build/feedback_enable_fix_added.txt
  set first [odb::dbDatabase_create]
  odb::read_db $first $build/feedback_enable.odb
  set first_block [[$first getChip] getBlock]
}
foreach list $lists {
  set stream [open $list]
  foreach name [split [read -nonewline $stream] \n] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    if { $stage == "feedback_enable_fix" } {
      set before [$first_block findInst $name]
      if { $before != "NULL" && [[$before getMaster] getName] == [[$inst getMaster] getName]
           && [$before getLocation] == [$inst getLocation] } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] == "NULL" } {
        dict set cells $name $inst
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - 18}] [expr {[$box yMin] - 18}] [expr {[$box xMax] + 18}] [expr {[$box yMax] + 18}] 0]
      }
    }
  }
  close $stream
}
if { $stage == "feedback_enable_fix" } {
  odb::dbDatabase_destroy $first
}
set bins [route_bins $boxes]
set released {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" && ![route_is_clock $net]
       && [llength [route_wire_hits [$net getWire] $bins {M1 V1 M2}]] > 0 } {
    lappend released $net
  }
}
foreach net $released {
  odb::dbWire_destroy [$net getWire]
}
puts "$stage: [llength $released] nets over the pins of [dict size $cells] cells of the ECO released"

# every routed signal net held as special wiring
set held {}
set heldnames {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set open 0
set boxes 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    incr open
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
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
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  # The router reads the guides of special nets too and stops on them
  # (DRT-0218), so a held net's guides are kept here and put back after.
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  lappend held $net $wire $guides
  dict set heldnames [$net getName] 1
}
puts "$stage: attempt $attempt holds [expr {[llength $held] / 3}] nets ($boxes shapes) and routes $open"

# pin access of every cell found again
# The first run of this script, with the access points that release 1.0's
# router stored for its cells and none for the ECO's new cells, routed to the
# end and then crashed while it wrote the new access points back (signal 11
# in dbITerm::setAccessPoint). The stored access points are removed, so that
# the router finds them for every cell as on a placed block. No shape moves.
set masters {}
set slots 0
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
  $inst setPinAccessIdx -1
}
foreach master [dict values $masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for { set slot 0 } { $slot < $slots } { incr slot } {
        $mpin clearPinAccess $slot
      }
    }
  }
}
set stale [$block getAccessPoints]
foreach ap $stale {
  odb::dbAccessPoint_destroy $ap
}
puts "$stage: stored access points of [dict size $masters] masters in $slots slots removed, [llength $stale] of the block's"

# tracks beside release 1.0's clock wires kept free
# In the earlier attempts the worst clock pin's leaf kept its wire, but a
# net that the ECO changes (_018526_, which gains the input of a new cell
# 10 um away) was routed anew on the M2 tracks on both sides of the leaf's
# wire, and the pin's slew rose from 57.281 to 57.665 ps at TT. Beside every
# straight segment of a held clock net's wire on M2 to M7 that is at least
# 0.2 um long, the track on either side gets a routing obstruction for this
# session, as wide as the layer's wire and one minimum spacing from the
# clock wire, so that no route of this session runs directly beside it.
# Held shapes under an obstruction are fixed like it, and the router judges
# neither against the other. An obstruction leaves a gap of one pitch round
# each pin of a net to route (on M2 and M3, the layers of the cells' pin
# access), and none is made within 1 um of a macro.
set pins {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
}
set pin_bins [route_bins $pins]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
  }
}
# route_cut LO HI CUTS: the parts of the interval LO..HI outside CUTS
proc route_cut {lo hi cuts} {
  set parts [list [list $lo $hi]]
  foreach cut $cuts {
    lassign $cut c0 c1
    set next {}
    foreach part $parts {
      lassign $part p0 p1
      if { $c1 <= $p0 || $c0 >= $p1 } {
        lappend next $part
        continue
      }
      if { $c0 > $p0 } {
        lappend next [list $p0 $c0]
      }
      if { $c1 < $p1 } {
        lappend next [list $c1 $p1]
      }
    }
    set parts $next
  }
  return $parts
}
set obstructions {}
set guarded 0
foreach {net wire guides} $held {
  if { ![route_is_clock $net] } {
    continue
  }
  incr guarded
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [$sbox getTechLayer]
      set lname [$layer getName]
      if { $lname ni {M2 M3 M4 M5 M6 M7} } {
        continue
      }
      set w [$layer getWidth]
      set pitch [$layer getPitch]
      set space [expr {$pitch - $w}]
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
      if { $horizontal } {
        if { $x1 - $x0 < 200 || $x1 - $x0 <= $y1 - $y0 } {
          continue
        }
        set sides [list [list [expr {$y1 + $space}] [expr {$y1 + $space + $w}]] [list [expr {$y0 - $space - $w}] [expr {$y0 - $space}]]]
      } else {
        if { $y1 - $y0 < 200 || $y1 - $y0 <= $x1 - $x0 } {
          continue
        }
        set sides [list [list [expr {$x1 + $space}] [expr {$x1 + $space + $w}]] [list [expr {$x0 - $space - $w}] [expr {$x0 - $space}]]]
      }
      foreach side $sides {
        lassign $side a0 a1
        if { $horizontal } {
          set box [list $x0 $a0 $x1 $a1]
        } else {
          set box [list $a0 $y0 $a1 $y1]
        }
        lassign $box b0 b1 b2 b3
        set near_macro 0
        foreach macro $macros {
          lassign $macro m0 m1 m2 m3
          if { $b0 < $m2 && $b2 > $m0 && $b1 < $m3 && $b3 > $m1 } {
            set near_macro 1
            break
          }
        }
        if { $near_macro } {
          continue
        }
        set cuts {}
        if { $lname in {M2 M3} } {
          for { set bx [expr {$b0 / 1000}] } { $bx <= $b2 / 1000 } { incr bx } {
            for { set by [expr {$b1 / 270}] } { $by <= $b3 / 270 } { incr by } {
              if { ![dict exists $pin_bins $bx,$by] } {
                continue
              }
              foreach pin [dict get $pin_bins $bx,$by] {
                lassign $pin p0 p1 p2 p3
                if { $p0 - $pitch < $b2 && $p2 + $pitch > $b0 && $p1 - $pitch < $b3 && $p3 + $pitch > $b1 } {
                  if { $horizontal } {
                    lappend cuts [list [expr {$p0 - $pitch}] [expr {$p2 + $pitch}]]
                  } else {
                    lappend cuts [list [expr {$p1 - $pitch}] [expr {$p3 + $pitch}]]
                  }
                }
              }
            }
          }
        }
        if { $horizontal } {
          set parts [route_cut $b0 $b2 $cuts]
        } else {
          set parts [route_cut $b1 $b3 $cuts]
        }
        foreach part $parts {
          lassign $part c0 c1
          if { $c1 - $c0 < 2 * $w } {
            continue
          }
          if { $horizontal } {
            lappend obstructions [odb::dbObstruction_create $block $layer $c0 $b1 $c1 $b3]
          } else {
            lappend obstructions [odb::dbObstruction_create $block $layer $b0 $c0 $b2 $c1]
          }
        }
      }
    }
  }
}
puts "$stage: [llength $obstructions] obstructions beside the wires of $guarded held clock nets"

# The router's passes are capped. Markers left after them are repaired by a
# plain router session on the restored database (eco/feedback_enable_repair.tcl),
# where every net is a regular net again. The router stops after its pass
# numbered 12 (13 passes from 0): its first "stubborn tiles" pass came as
# pass 13 or 16 in the trials, took it from 14 GB to 25 and 30 GB, and met
# the out-of-memory killer beside release 1.0's sign-off run, while it
# cleared at most a few dozen markers.
set failed [catch {detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1 -droute_end_iter 12} message]

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# the held nets get their own wires back
set restored 0
foreach {net wire guides} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbWire_attach $wire $net
  foreach item $guides {
    lassign $item layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  incr restored
}
puts "$stage: $restored held nets have their wires again"

if { $failed } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  set stream [open $build/${stage}_route_$attempt.log]
  set text [read $stream]
  close $stream
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    lappend taken_off [[$iterm getNet] getName]
    puts "$stage: [[$iterm getNet] getName] goes on the list for $name"
  }
  set stream [open $build/${stage}_taken_off.txt w]
  puts $stream [lsort -unique $taken_off]
  close $stream
  error "$stage: attempt $attempt stopped at pins without access point"
}
# markers left go to the repair session
set stream [open $build/${stage}_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
puts "$stage: attempt $attempt left $markers markers for the repair session"
if { ![design_is_routed -verbose] } {
  puts "$stage: the design has unrouted nets, left to the repair session"
}
write_db $build/${stage}_held.odb
