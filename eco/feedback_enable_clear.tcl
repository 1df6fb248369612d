source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]

# third routing step of the functional ECO: the tracks beside the leaf of
# release 1.0's worst clock pin
# Release 1.0's worst clock pin slew at TT in sign-off is 57.281 ps, at
# u_cq.g_slot[9].entry_high[59] (the limit is 60 ps), and release 1.1 must
# not exceed it. The fourth attempt's database read 57.284 ps there: the
# leaf keeps release 1.0's wire, but nets that the ECO changes were routed
# anew near it and its capacitance at TT rose from 15.538 to 15.540 fF (run
# record Feedback enable ECO (release 1.1), section Fourth attempt). Most of
# the leaf's coupling comes from release 1.0 signal nets that run on the
# track directly beside its wire: in that database net14484 ran 13.7 um
# beside its M5 wire, net15633 6.2 um beside its M6 wire, _019354_ 3.1 um on
# M4 and _014656_ 2.8 um on M5, each at the layer's minimum spacing. This
# step takes the wires off every signal net that runs at least 2 um on the
# track directly beside the leaf's wire, and the held session
# (eco/feedback_enable_route.tcl, stage feedback_enable_clear) routes them
# again with the tracks beside every held clock wire obstructed, so that they
# leave the leaf's neighbouring tracks; the repair session then restores
# every net as a regular net. No cell is added, moved or resized, and no
# clock net's wire changes.
read_db $build/feedback_enable_fix.odb
set block [ord::get_db_block]

set register {u_cq.g_slot\[9\].entry_high\[59\]$_DFF_P_}
set inst [$block findInst $register]
if { $inst == "NULL" } {
  error "clear: register $register is not in the database"
}
set leaf [[$inst findITerm CLK] getNet]
if { $leaf == "NULL" || [$leaf getWire] == "NULL" } {
  error "clear: the clock pin of $register has no routed net"
}

# clear_shapes NET: the straight wire shapes of NET as {layer x0 y0 x1 y1}
proc clear_shapes {net} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $pshape] } {
      set shape [$pshape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The leaf's shapes, each with the band on both sides of it that the track
# directly beside it occupies: from the shape's edge out to one spacing and
# one wire width, along the layer's preferred direction.
set bands {}
foreach shape [clear_shapes $leaf] {
  lassign $shape layer x0 y0 x1 y1
  set w [$layer getWidth]
  set reach [expr {[$layer getPitch]}]
  if { [$layer getDirection] == "HORIZONTAL" } {
    lappend bands [list $layer H $x0 $x1 [expr {$y0 - $reach}] [expr {$y1 + $reach}] $y0 $y1]
  } else {
    lappend bands [list $layer V $y0 $y1 [expr {$x0 - $reach}] [expr {$x1 + $reach}] $x0 $x1]
  }
}

# clear_run NET: the length, in DBU, over which NET's shapes run on the
# track directly beside a leaf shape of the same layer
proc clear_run {net bands} {
  set run 0
  foreach shape [clear_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    foreach band $bands {
      lassign $band blayer dir a0 a1 c0 c1 e0 e1
      if { $blayer != $layer } {
        continue
      }
      if { $dir == "H" } {
        set along [expr {min($x1, $a1) - max($x0, $a0)}]
        set s0 $y0
        set s1 $y1
      } else {
        set along [expr {min($y1, $a1) - max($y0, $a0)}]
        set s0 $x0
        set s1 $x1
      }
      # beside, not over: across the run, the shape lies within the band
      # and does not overlap the leaf's own shape
      if { $along > 0 && $s1 > $c0 && $s0 < $c1 && ($s1 <= $e0 || $s0 >= $e1) } {
        incr run $along
      }
    }
  }
  return $run
}

proc clear_is_clock {net} {
  if { [string match clknet_* [$net getName]] || [$net getName] in {core_clk ring_clk} } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Nets are searched only where their pins stand within 10 um of the leaf's
# wire (a route that runs beside the leaf and keeps 10 um from all its own
# pins would be rare, and is left alone).
set unit [[$block getTech] getDbUnitsPerMicron]
set lx0 1e12
set ly0 1e12
set lx1 -1e12
set ly1 -1e12
foreach shape [clear_shapes $leaf] {
  lassign $shape layer x0 y0 x1 y1
  set lx0 [expr {min($lx0, $x0)}]
  set ly0 [expr {min($ly0, $y0)}]
  set lx1 [expr {max($lx1, $x1)}]
  set ly1 [expr {max($ly1, $y1)}]
}
set reach [expr {10 * $unit}]
set cleared {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] == [$leaf getName] || [$net getWire] == "NULL" || [clear_is_clock $net] } {
    continue
  }
  set near 0
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if { [$pin xMax] > $lx0 - $reach && [$pin xMin] < $lx1 + $reach
         && [$pin yMax] > $ly0 - $reach && [$pin yMin] < $ly1 + $reach } {
      set near 1
      break
    }
  }
  if { !$near } {
    continue
  }
  set run [clear_run $net $bands]
  if { $run >= 2 * $unit } {
    lappend cleared [list $net $run]
  }
}
if { [llength $cleared] == 0 } {
  error "clear: no signal net runs 2 um beside [$leaf getName]"
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
foreach item $cleared {
  lassign $item net run
  puts [format "clear: %s runs %.3f um beside %s, its wire is taken off" [$net getName] [expr {double($run) / $unit}] [$leaf getName]]
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $build/feedback_enable_clear_congestion.rpt
puts "clear: [llength $cleared] nets to route again"

write_db $build/feedback_enable_clear_edit.odb
