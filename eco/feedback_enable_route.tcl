source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# NOT IN THE FLOW. This script was the third attempt at release 1.1's open
# margins, and make ran it at commit 40e3254 only. The database it gave
# routed with no router marker, but sign-off found three shorts (LVS) and
# M3, M4 and M5 spacing markers (DRC): the router does not judge a held
# shape against a new cell's layout (release 1.0 clock wires on M2 crossed
# two new flip-flops), and its new wires stood too close to some held ones.
# eco/eco.mk routes with release 1.0's router script again; the run record
# Feedback enable ECO (release 1.1) describes the attempt. Run by hand:
#   PLATFORM_DIR=... BUILD=build/eco ECO_STAGE=feedback_enable ECO_ATTEMPT=1 \
#     openroad -no_init -no_splash -exit eco/feedback_enable_route.tcl
# with the list of nets to take off in BUILD/ECO_STAGE_taken_off.txt (the
# one of commit 40e3254 held 246 nets).

# routing of one round of the functional ECO, with release 1.0's wires held
# ECO_STAGE names the round (feedback_enable or feedback_enable_fix). The
# round's edit session took the wires off every net whose pins changed or
# moved. Routed as release 1.0's ECO rounds are, the router also rerouted
# about 2,000 untouched nets beside the changed ones, and two of them ran
# beside a clock leaf and the tag macro's clock wires (release 1.1's first
# clean run). Here every net that still has its wires is made special for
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
# an M1, V1 or M2 shape over a cell of the ECO (of this round, or of the
# first, whose cells the second may resize) with a pin on a net to route,
# 36 nm around it, loses its wire and is routed with the changed nets.
# Clock nets are not released here: their coupling is what the stage must not
# change.
set cells {}
set lists [list $build/feedback_enable_added.txt]
if { $stage == "feedback_enable_fix" } {
  lappend lists $build/feedback_enable_fix_added.txt
}
foreach list $lists {
  set stream [open $list]
  foreach name [split [read -nonewline $stream] \n] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] == "NULL" } {
        dict set cells $name $inst
        break
      }
    }
  }
  close $stream
}
set boxes {}
foreach inst [dict values $cells] {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 36}] [expr {[$box yMin] - 36}] [expr {[$box xMax] + 36}] [expr {[$box yMax] + 36}] 0]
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
puts "$stage: [llength $released] nets over [dict size $cells] cells of the ECO released"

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

# The router's passes are capped: markers left after them name the nets to
# release in the next attempt.
set failed [catch {detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1 -droute_end_iter 16} message]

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
# markers left: held nets named in them are released in the next attempt
set stream [open $build/${stage}_drc.rpt]
set text [read $stream]
close $stream
set markers [regexp -all {violation type:} $text]
# A marker releases the held nets that are no clock nets and that it names
# or that have a shape on M1 to M3 within 1 um of it, so that the routed net
# can go round. A held clock net that a marker names is released where the
# marker is a short or where no other held net is near: two shorts of new
# nets with clock wires over their pins stood through 16 passes in each of
# two attempts, with 164 and then 80 nets around them released (development
# runs of this stage).
if { $markers > 0 } {
  set before [llength [lsort -unique $taken_off]]
  set boxes {}
  set id 0
  foreach {- type names x0 y0 x1 y1} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * 1000) - 1000}] [expr {round($y0 * 1000) - 1000}] \
      [expr {round($x1 * 1000) + 1000}] [expr {round($y1 * 1000) + 1000}] $id]
    set found($id) 0
    set clocks($id) {}
    set short($id) [expr {[string trim $type] == "Short"}]
    foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
      if { [dict exists $heldnames $name] } {
        if { ![route_is_clock [$block findNet $name]] } {
          lappend taken_off $name
          incr found($id)
        } else {
          lappend clocks($id) $name
        }
      }
    }
    incr id
  }
  set bins [route_bins $boxes]
  foreach name [dict keys $heldnames] {
    set net [$block findNet $name]
    if { [route_is_clock $net] } {
      continue
    }
    set hits [route_wire_hits [$net getWire] $bins {M1 V1 M2 V2 M3} 1]
    if { [llength $hits] > 0 } {
      lappend taken_off $name
      foreach hit $hits {
        incr found($hit)
      }
    }
  }
  for { set marker 0 } { $marker < $id } { incr marker } {
    if { ($found($marker) == 0 || $short($marker)) && [llength $clocks($marker)] > 0 } {
      lappend taken_off {*}$clocks($marker)
      puts "$stage: clock nets released at marker [expr {$marker + 1}]: $clocks($marker)"
    }
  }
  set taken_off [lsort -unique $taken_off]
  set stream [open $build/${stage}_taken_off.txt w]
  puts $stream $taken_off
  close $stream
  puts "$stage: attempt $attempt left $markers markers; [expr {[llength $taken_off] - $before}] held nets named in them or near them go on the list"
  if { [llength $taken_off] == $before } {
    error "$stage: attempt $attempt left $markers markers that name no held net"
  }
  error "$stage: attempt $attempt stopped with markers"
}
if { ![design_is_routed -verbose] } {
  error "$stage: the design has unrouted nets"
}
report_design_area

write_db $build/$stage.odb
