read_db $::env(ODB)
if { [info exists ::env(CASE)] } {
  source $::env(CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# outline
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
proc in_notch {box} {
  global half_width half_height
  expr {[um [$box xMax]] > $half_width + 0.001 && [um [$box yMax]] > $half_height + 0.001}
}
set quarters {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [in_notch $box] } {
    fail "outline: row [$row getName] lies in the notch"
    break
  }
  dict set quarters [expr {[um [$box xMin]] < $half_width}][expr {[um [$box yMin]] < $half_height}] 1
}
if { [lsort [dict keys $quarters]] != {01 10 11} } {
  fail "outline: the rows do not fill the L of $width x $height um less its north-east quarter"
}
set l_area [expr {0.75 * $width * $height}]

# utilization over the L
# The outline is drawn at 52%; taps, repair and later the tree come on top,
# and 60% is the most that the channels leave room for.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $l_area}]
puts [format "utilization over the L: %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" \
  $utilization $cell_area $macro_area $l_area]
if { $utilization > 60.0 } {
  fail [format "utilization: %.1f%% over the L is above 60%%" $utilization]
}

# keep-outs: nothing in the notch, no cell in a macro's halo, the notch obstructed on every layer
# A global placement is not yet legal, so there a cell is judged by its centre
# and the macro halos, which legalization enforces, are left out.
set legal [expr {![catch {check_placement}]}]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if { $legal ? [in_notch $box] : $x > $half_width && $y > $half_height } {
    fail "keep-out: [$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [in_notch $box] } {
        fail "keep-out: a supply wire of [$net getName] on [[$box getTechLayer] getName] lies in the notch"
        break
      }
    }
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { abs([um [$box xMin]] - $half_width) < 0.001 && abs([um [$box yMin]] - $half_height) < 0.001 \
    && abs([um [$box xMax]] - $width) < 0.001 && abs([um [$box yMax]] - $height) < 0.001 } {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { $layer ni $obstructed } {
    fail "keep-out: the notch has no obstruction on $layer"
  }
}
set halo [expr {$legal ? 2.0 * $dbu : 0}]
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if { $legal ? [$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top
      : $x > $left && $x < $right && $y > $bottom && $y < $top } {
      fail "keep-out: [$inst getName] lies within 2 um of [$macro getName]"
      break
    }
  }
}

# macros: orientation, region and facing pins
set regions {west {} south {} east {}}
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  if { $orientation ni {R0 MY MX R180} } {
    fail "macro: $name stands in $orientation, so its M4 supply pins would not cross the M5 straps"
  }
  set box [$macro getBBox]
  set master [[$macro getMaster] getName]
  if { $master == "fakeram7_128x64" } {
    if { [um [$box xMax]] <= $half_width && [um [$box yMin]] >= $half_height } {
      dict lappend regions west $macro
    } elseif { [um [$box xMin]] >= $half_width && [um [$box yMax]] <= $half_height } {
      dict lappend regions south $macro
    } else {
      fail "macro: $name lies outside both cache arms"
    }
  } else {
    if { [um [$box xMax]] < $width - 1.0 || [um [$box yMax]] > $half_height } {
      fail "macro: $name is not against the east edge of the south arm"
    }
    dict lappend regions east $macro
  }
}
foreach {group banks} {west {0 1 2 3} south {4 5 6 7}} {
  set members [dict get $regions $group]
  if { [llength $members] != 8 } {
    fail "macro: the $group cache group holds [llength $members] macros, not 8"
    continue
  }
  set pins_east {}
  set pins_west {}
  foreach macro $members {
    if { [regexp {bank[^0-9]*([0-7])} [$macro getName] -> bank] && $bank ni $banks } {
      fail "macro: [$macro getName] of bank $bank lies in the $group group"
    }
    # fakeram pins are on the macro's west side in R0
    if { [$macro getOrient] in {MY R180} } {
      lappend pins_east [um [[$macro getBBox] xMax]]
    } else {
      lappend pins_west [um [[$macro getBBox] xMin]]
    }
  }
  if { [llength $pins_east] != 4 || [llength $pins_west] != 4 \
    || [tcl::mathfunc::max {*}$pins_east] >= [tcl::mathfunc::min {*}$pins_west] } {
    fail "macro: the $group group's two columns do not face one channel"
  }
}
if { [llength [dict get $regions east]] != 5 } {
  fail "macro: [llength [dict get $regions east]] deduplicator macros against the east edge, not 5"
}

# pin sides and layers
proc edge_of {box} {
  global width height half_width half_height
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set near 0.1
  if { $x < $near } { return [list west M4 $x $y] }
  if { $y < $near } { return [list south M5 $x $y] }
  if { $y > $height - $near } { return [list north M5 $x $y] }
  if { abs($x - $half_width) < $near && $y > $half_height } { return [list notch_west M4 $x $y] }
  if { abs($y - $half_height) < $near && $x > $half_width } { return [list notch_south M5 $x $y] }
  if { $x > $width - $near } { return [list east M4 $x $y] }
  return [list inside {} $x $y]
}

foreach term [$block getBTerms] {
  set name [$term getName]
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$term getBPins]
  if { [llength $pins] != 1 } {
    fail "pin: $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [edge_of $box] edge layer x y
  if { [[$box getTechLayer] getName] != $layer } {
    fail "pin: $name is on [[$box getTechLayer] getName], and its edge takes $layer"
  }
  set bit [expr {[regexp {\[([0-9]+)\]} $name -> index] ? $index : 0}]
  switch -glob $name {
    qi_* { set wanted west; set span [list [expr {$height / 3}] [expr {2 * $height / 3}]] }
    fo_valid { set wanted notch_south; set span {} }
    fo_data* { set wanted [expr {$bit < 120 ? "notch_south" : "notch_west"}]; set span {} }
    fb_* { set wanted south; set span [list [expr {0.75 * $width}] $width] }
    l2_* - scan_* - core_clk - core_rst_n { set wanted south; set span {} }
    ring_* { set wanted north; set span [list 0 [expr {$width / 4}]] }
    default { set wanted any; set span {} }
  }
  if { $wanted == "any" } {
    fail "pin: $name belongs to no interface of the pin plan"
  } elseif { $edge != $wanted } {
    fail "pin: $name lies on the $edge edge, not the $wanted edge"
  } elseif { $span != {} } {
    set position [expr {$edge in {west notch_west east} ? $y : $x}]
    if { $position < [lindex $span 0] || $position > [lindex $span 1] } {
      fail "pin: $name at $position um lies outside [lindex $span 0] to [lindex $span 1] um of its edge"
    }
  }
}

# routing layers: the stack ends at M7
set routing {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend routing [$layer getName]
  }
}
if { $routing != {M1 M2 M3 M4 M5 M6 M7} } {
  fail "layers: the technology routes on $routing"
}
foreach via [$tech getVias] {
  if { [regexp {M8|M9|V7|V8|V9|Pad} [$via getName]] } {
    fail "layers: the technology still holds via [$via getName]"
  }
}
set platform_config [file join $::env(PLATFORM_DIR) config.mk]
set config [open $platform_config]
set text [read $config]
close $config
if { ![regexp -line {^export MAX_ROUTING_LAYER\s+\?=\s+M7\s*$} $text] } {
  fail "layers: $platform_config does not end routing at M7"
}

# supply straps: at most a quarter of the M6 and M7 tracks
# A track is taken where a minimum wire on it would stand closer to a strap
# than the minimum spacing.
foreach {layer_name vertical} {M6 0 M7 1} {
  set layer [$tech findLayer $layer_name]
  set keep [expr {[um [$layer getSpacing]] + [um [$layer getWidth]]}]
  set taken 0.0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $layer } {
          continue
        }
        set across [expr {$vertical ? [um [$box getDX]] : [um [$box getDY]]}]
        set along [expr {$vertical ? [um [$box getDY]] : [um [$box getDX]]}]
        set taken [expr {$taken + ($across + $keep) * $along}]
      }
    }
  }
  set share [expr {100 * $taken / $l_area}]
  puts [format "strap share %s: %.1f%% of the tracks" $layer_name $share]
  if { $share > 25.0 } {
    fail [format "straps: %s gives %.1f%% of its tracks to the grid" $layer_name $share]
  }
}

# scan flop swap
set scan_flops 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFFH* $master] } {
    fail "scan: [$inst getName] is still a $master"
  } elseif { [string match SDFH* $master] } {
    incr scan_flops
    # the enable may pass repair buffers on its way from the port
    set net [[$inst findITerm SE] getNet]
    for { set level 0 } { $level < 1000 && $net != $scan_enable && $net != "NULL" } { incr level } {
      set driver {}
      foreach pin [$net getITerms] {
        if { [$pin isOutputSignal] } {
          set driver [$pin getInst]
        }
      }
      if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if { $net != $scan_enable } {
      fail "scan: the scan enable of [$inst getName] is not scan_en"
    }
  }
}
puts "scan flops: $scan_flops"
if { $scan_flops == 0 } {
  fail "scan: the design has no scan flop"
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$pin getNet] == "NULL" } {
      fail "supply: [$inst getName]/[[$pin getMTerm] getName] is not connected"
    }
  }
}
foreach net_name {VDD VSS} {
  if { [catch {check_power_grid -net $net_name} message] } {
    fail "supply: $net_name grid: $message"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
