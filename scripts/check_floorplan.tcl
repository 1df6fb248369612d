read_db $::env(ODB)

# settings read from the flow
# They are named ahead of the cases, so that a case can point them at a
# changed copy.
set flow [file normalize [file join [file dirname [info script]] .. flow]]
set routing_scripts [list $flow/global_route.tcl $flow/detail_route.tcl]
set platform_config [file join $::env(PLATFORM_DIR) config.mk]

# CASE holds one or more bad cases, each applied in turn
if { [info exists ::env(CASE)] } {
  foreach case $::env(CASE) {
    source $case
  }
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

# platform settings
# A setting counts only where it is written as plain layer names, so one that
# is missing or cannot be read that way fails.
set stack {M1 M2 M3 M4 M5 M6 M7}
if { [catch {open $platform_config} config] } {
  fail "layers: $platform_config cannot be read"
  set text {}
} else {
  set text [read $config]
  close $config
}
foreach {setting wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER {M2 M3 M4 M5 M6 M7}} {
  if { ![regexp -line "^export $setting\\s+\\??=\\s*(\\S+)\\s*$" $text -> value] } {
    fail "layers: $platform_config sets no $setting"
  } elseif { $value ni $wanted } {
    fail "layers: $platform_config sets $setting to $value, not [expr {[llength $wanted] == 1 ? $wanted : "M2 to M7"}]"
  }
}

# routing stages: signals on M2 to M7, the clock within them
foreach script $routing_scripts {
  if { [catch {open $script} stream] } {
    fail "layers: $script cannot be read"
    continue
  }
  set lines [split [read $stream] "\n"]
  close $stream
  set settings [lsearch -all -regexp $lines {^\s*set_routing_layers\M}]
  if { [llength $settings] != 1 } {
    fail "layers: $script sets the routing layers [llength $settings] times, not once"
    continue
  }
  set setting [lindex $settings 0]
  set router [lsearch -regexp $lines {^\s*(global_route|detailed_route)\M}]
  if { $router < $setting } {
    fail "layers: $script sets the routing layers after its router runs, or runs no router"
  }
  set words [string trim [lindex $lines $setting]]
  if { [regexp {[$\[;#]} $words] || [catch {dict create {*}[lrange $words 1 end]} options] } {
    fail "layers: line [expr {$setting + 1}] of $script cannot be read: $words"
    continue
  }
  set signal [expr {[dict exists $options -signal] ? [dict get $options -signal] : "no range"}]
  if { $signal ne "M2-M7" } {
    fail "layers: $script routes signals on $signal, not M2-M7"
  }
  if { [dict exists $options -clock] } {
    set clock [dict get $options -clock]
    if { ![regexp {^(M[0-9])-(M[0-9])$} $clock -> bottom top] \
      || [lsearch $stack $bottom] < 1 || [lsearch $stack $top] < [lsearch $stack $bottom] } {
      fail "layers: $script routes the clock on $clock, outside M2 to M7"
    }
  }
  foreach line $lines {
    if { [regexp {\-(bottom|top)_routing_layer\s+(\S+)} $line -> side layer] && [lsearch $stack $layer] < 1 } {
      fail "layers: $script sets the $side routing layer to $layer on its router"
    }
  }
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

# scan chains: 24, each from scan_in[n] to scan_out[n] on one clock
# A link is followed from QN to the next SI through the buffers and delay
# cells that repair puts on it. SDFH has only QN, so every chain inverts once
# per flop.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net == "NULL" } {
      continue
    }
    foreach term [$net getBTerms] {
      if { [string match scan_out* [$term getName]] } {
        lappend loads [list port [$term getName]]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] && [[$pin getMTerm] getName] == "SI" } {
        lappend loads [list flop $inst]
      } elseif { [regexp {^(BUF|HB)} $master] && [$pin isInputSignal] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# the clock port behind a clock pin, through the tree's buffers and gates
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  set path {}
  set port {}
  while { ![dict exists $clock_ports $net] && $net != "NULL" && [llength $path] < 100 } {
    lappend path $net
    set terms [$net getBTerms]
    if { [llength $terms] > 0 } {
      set port [[lindex $terms 0] getName]
      break
    }
    set driver {}
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == {} } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if { [dict exists $clock_ports $net] } {
    set port [dict get $clock_ports $net]
  }
  foreach step $path {
    dict set clock_ports $step $port
  }
  return $port
}

set chain_count 24
foreach direction {scan_in scan_out} {
  set ports [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] "$direction\\\[*"]
  if { [llength $ports] != $chain_count } {
    fail "scan: [llength $ports] $direction ports, not $chain_count"
  }
}
set chained {}
set chain_clocks {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if { $term == "NULL" } {
    fail "scan: chain $chain has no port scan_in\[$chain\]"
    continue
  }
  set net [$term getNet]
  set last [$term getName]
  set clocks {}
  set end {}
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "scan: chain $chain [expr {[llength $loads] ? "forks into [llength $loads] loads" : "breaks"}] after $last"
      break
    }
    lassign [lindex $loads 0] kind load
    if { $kind == "port" } {
      set end $load
      break
    }
    if { [dict exists $chained $load] } {
      fail "scan: chain $chain runs into [$load getName] again, which chain [dict get $chained $load] holds"
      break
    }
    dict set chained $load $chain
    dict set clocks [clock_port [[$load findITerm CLK] getNet]] 1
    set last [$load getName]
    set net [[$load findITerm QN] getNet]
  }
  if { $end == {} } {
    continue
  }
  set clocks [dict keys $clocks]
  if { $end ne "scan_out\[$chain\]" } {
    fail "scan: chain $chain ends at $end, not scan_out\[$chain\]"
  }
  if { [llength $clocks] == 0 } {
    fail "scan: chain $chain holds no flop"
  } elseif { {} in $clocks } {
    fail "scan: chain $chain holds a flop whose clock reaches no port"
  } elseif { [llength $clocks] > 1 } {
    fail "scan: chain $chain mixes [join [lsort $clocks] { and }]"
  } else {
    dict incr chain_clocks $clocks
  }
  if { [string match *sync*stage1* $last] } {
    fail "scan: chain $chain ends on the synchronizer first stage $last"
  }
}
set whole [lmap {clock count} $chain_clocks {list $count on $clock}]
puts "scan chains: [expr {$whole == {} ? "none whole" : [join $whole {, }]}], [dict size $chained] flops chained"

# every scan flop in a chain
# The end rule finds synchronizer first stages by name, so the name must
# still match some flops.
set unchained {}
set stages 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { ![dict exists $chained $inst] } {
      lappend unchained [$inst getName]
    }
    if { [string match *sync*stage1* [$inst getName]] } {
      incr stages
    }
  }
}
if { [llength $unchained] > 0 } {
  fail "scan: [llength $unchained] scan flops lie in no chain, the first [lindex $unchained 0]"
}
if { $stages == 0 } {
  fail "scan: no flop is named *sync*stage1*, so no chain end can be judged against the synchronizers"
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
