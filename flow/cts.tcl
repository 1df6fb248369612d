source [file join [file dirname [info script]] corners.tcl]

read_db $build/scan_stitch.odb
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

# The platform's clock wire estimate is 51 ohm/um, against 19 on M5, where
# the tree's trunks run.
set_wire_rc -clock -layer M5

# The sign-off limit on clock pin slew is 60 ps at the typical corner. The
# tree is held to it at the slow corner, with small leaf clusters.
set_max_transition 60 -clock_path [all_clocks]

# macro clock pins off the tree builder
# The tree builder would put the 21 macros on a tree of their own, clocked well
# before the registers that feed them, and every macro input would then need
# far more hold buffers. Their clock pins are taken off the clock net here and
# hung on leaves of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# clock gates
# The wrapper's ICGx1 would drive its whole branch, and the gates' drive is not
# repaired later, so every gate is made ICGx4 ahead of the tree.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates: $gates made ICGx4"

# clock gates split by placement
# The tree builder puts each gate at the top of a branch of its own and
# balances the branch below it, which clocked the gates of wide registers up
# to 218 ps ahead of the registers' mean and took that time from their enable
# paths. Each gate is therefore copied until no copy drives more than 24
# registers or spans more than 20 um, found by halving the gate's registers
# along the longer side of their box, and every copy stands at the middle of
# its own registers. A copy of 24 registers 60 um apart got a leaf buffer
# that drove both ends, with 150 ps of slew at the typical corner.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_sinks {sinks limit span} {
  set count [llength $sinks]
  if { $count <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $count <= $limit && max($width, $height) <= $span } {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set half [expr {($parts / 2) * $count / $parts}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]
}

set gate_limit 24
set gate_span [expr {20 * [$block getDbUnitsPerMicron]}]
set copies 0
foreach gate [$block getInsts] {
  if { [$gate getMaster] != $gate_master } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend sinks [list $iterm {*}[center [[$iterm getInst] getBBox]]]
    }
  }
  set index 0
  foreach group [split_sinks $sinks $gate_limit $gate_span] {
    if { $index == 0 } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if { $net != "NULL" } {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set master [$copy getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: $copies copies, at most $gate_limit registers and 20 um each"

# Each copy drives its registers without a tree of its own, since the tree
# builder put a root and a leaf buffer under each of 3,154 copies, about
# 2,000 um2 of buffers. A copy of more than 12 registers is made ICGx8DC,
# whose Liberty gives 44 ps of slew at the slow corner into 23 fF, about 24
# registers and 20 um of wire.
set strong_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set strong 0
foreach gate [$block getInsts] {
  if { [$gate getMaster] == $gate_master } {
    set registers [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
    if { $registers > 12 } {
      $gate swapMaster $strong_master
      incr strong
    }
  }
}
puts "clock gates: $strong copies of more than 12 registers made ICGx8DC"

# local scan enable buffers
# Every copy joined its gate's scan enable net, so one net reached 61 gate
# pins across a completion queue slot, and routed it had 340 ps of slew at
# the slow corner. The copies on such a net now share a buffer for each 12
# copies within 20 um.
proc gate_pin_buffers {pin_name master limit span prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if { $net != "NULL" } {
        dict lappend loads [$net getName] [list $iterm {*}[center [$inst getBBox]]]
      }
    }
  }
  set index 0
  dict for {name pins} $loads {
    if { [llength $pins] <= $limit } {
      continue
    }
    set net [$block findNet $name]
    foreach group [split_sinks $pins $limit $span] {
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      set output [odb::dbNet_create $block ${prefix}_net_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  return $index
}

set enable_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set buffers [gate_pin_buffers SE $enable_buffer 12 $gate_span gate_scan_buffer]
puts "clock gates: $buffers scan enable buffers"

# local enable buffers
# A gate's enable fans out to all of its copies, up to 71 in a completion
# queue slot, and routed, one such net had 100 ps of wire delay that global
# route had not shown. The copies on such a net now share a buffer for each 8
# copies within 20 um, so that the long wires lie ahead of these buffers,
# where timing repair sees them.
set buffers [gate_pin_buffers ENA $enable_buffer 8 $gate_span gate_enable_buffer]
puts "clock gates: $buffers enable buffers"
detailed_placement

# register trees for core_clk and ring_clk
# Only the two clock nets are named, so the nets below the gate copies get no
# tree. The gate copies count as macros to the tree builder, and its default
# clusters of them left long leaf wires that the placement estimate missed
# (a leaf of 45 fF gave one gate 104 ps at the fast corner once routed), so
# they are held to 15 um.
clock_tree_synthesis -clk_nets [list [[[$block findBTerm core_clk] getNet] getName] [[[$block findBTerm ring_clk] getNet] getName]] \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 15 \
  -distance_between_buffers 40 -repair_clock_nets

# macros on the register tree
# Each macro gets a buffer of its own, driven from the net that feeds the
# nearest leaf buffer whose path to the root passes no clock gate, because the
# macros run on the free clock. A macro's clock pin on a leaf net itself
# slowed that leaf's registers by 170 ps.
proc free_leaves {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CLKBUF)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          set leaves [concat $leaves [free_leaves [$output getNet]]]
        }
      }
    } elseif { [string match SDFH* $master] } {
      set drives_register 1
    }
  }
  if { $drives_register } {
    lappend leaves $net
  }
  return $leaves
}

set leaf_drivers {}
foreach leaf [free_leaves [[$block findBTerm core_clk] getNet]] {
  foreach iterm [$leaf getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver [$iterm getInst]
      lappend leaf_drivers [list $driver {*}[center [$driver getBBox]]]
    }
  }
}
puts "clock tree: [llength $leaf_drivers] leaf buffers of core_clk without a gate"

set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $macro_clocks {
  lassign $entry pin root
  lassign [center [$pin getBBox]] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaf_drivers {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "clock tree: no leaf of [$root getName] for [[$pin getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [center [$best getBBox]] leaf_x leaf_y
  $buffer setLocation [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s beside leaf %s, %.1f um away" [[$pin getInst] getName] [$buffer getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}

# constraints against the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
set_max_transition 60 -clock_path [all_clocks]

# long clock wires
# Buffers on long wires inside the tree clocked their branches up to 70 ps
# late, so only those between a clock port and the tree's root stay.
detailed_placement
estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length 50
set root_buffers {}
foreach port {core_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set found 1
  while { $found } {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] == "INPUT" && ![dict exists $before [$inst getName]] } {
        lappend root_buffers [$inst getName]
        set net [[$inst findITerm Y] getNet]
        set found 1
        break
      }
    }
  }
}
set tree_buffers {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [$inst getName] ni $root_buffers } {
    lappend tree_buffers [$inst getName]
  }
}
puts "clock tree: [llength $root_buffers] buffers ahead of the roots kept, [llength $tree_buffers] inside the tree removed"
foreach name $tree_buffers {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
detailed_placement
estimate_parasitics -placement

# port registers toward the mean arrival
# A register on a leaf without a gate is clocked one gate delay before the
# gated ones, and such port registers came 69 ps before the mean once routed,
# against 47 ps allowed. Each leaf's port registers that are more than 12 ps
# early get a clock buffer of their own, repeated while they stay early.
source $flow/port_clocks.tcl
set port_core_registers [core_port_registers]

set added 0
for {set round 0} {$round < 4} {incr round} {
  set early [early_port_leaves $port_core_registers 12]
  if { [dict size $early] == 0 } {
    break
  }
  incr added [buffer_port_leaves $early clkbuf_port]
  detailed_placement
  estimate_parasitics -placement
}
puts "port registers: $added clock buffers"

check_placement -verbose
estimate_parasitics -placement

# scan chains by clock leaf
# Each chain keeps its flops, but they are ordered by the net that clocks
# them, the latest leaves first in steps of 10 ps, and by their place in the
# stitched chain within a leaf. A scan input then never sees its predecessor
# clocked much earlier than itself, which in the chains stitched by placement
# alone gave most of the hold misses. The new order is written where the
# shift simulation reads it.
set headers {}
set chains {}
set stream [open $build/scan_stitch_chains.txt]
while { [gets $stream line] >= 0 } {
  set fields [split $line]
  if { [lindex $fields 0] == "chain" } {
    lappend headers $line
    lappend chains {}
  } else {
    lset chains end [concat [lindex $chains end] [list [$block findInst [lindex $fields 2]]]]
  }
}
close $stream

set stream [open $build/scan_chains.txt w]
set chain 0
foreach header $headers flops $chains {
  set members {}
  set leaves {}
  set position 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { ![dict exists $leaves $leaf] } {
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      dict set leaves $leaf [list [expr {-int(floor($arrival / 10.0))}] $position]
    }
    dict lappend members $leaf $flop
    incr position
  }
  set order {}
  foreach {leaf key} [lsort -stride 2 -integer -index {1 0} [lsort -stride 2 -integer -index {1 1} $leaves]] {
    set order [concat $order [dict get $members $leaf]]
  }
  if { [string match *sync.stage1* [[lindex $order end] getName]] } {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set previous [$block findNet "scan_in_buffered\[$chain\]"]
  puts $stream $header
  set position 0
  foreach flop $order {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $stream "$chain $position [$flop getName]"
    incr position
  }
  set out_pin [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
  $out_pin disconnect
  $out_pin connect $previous
  incr chain
}
close $stream

# Buffers that the stitch stage put on scan nets may now drive nothing.
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "scan chains: reordered by clock leaf, $removed buffers without a load removed"
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_slew 60
report_corner_slack

# supplies of the new cells
global_connect

write_db $build/cts.odb
