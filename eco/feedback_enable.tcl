source [file join [file dirname [file normalize [info script]]] .. flow corners.tcl]
set flow [file join [file dirname [file normalize [info script]]] .. flow]
source $flow/eco_procs.tcl
source [file join [file dirname [file normalize [info script]]] feedback_enable_procs.tcl]

# functional ECO on release 1.0's final database
# The cones of the changed registers come from the patched netlist
# (eco/cones.py); every release 1.0 cell keeps its place, the cells of the
# old cones that then drive nothing are removed, and the new cells take free
# sites next to the logic that they connect.
read_db $::env(RELEASE_BUILD)/final.odb
source $build/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_fe

# fill
# Every free site holds a filler. They are taken out and written to a list,
# and the fill stage puts back each one that no new cell covers.
set stream [open $build/feedback_enable_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if { [string match FILLER* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    puts $stream "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    incr fillers
  }
}
close $stream
remove_fillers
puts "eco: $fillers fillers taken out"

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
eco_snapshot
set old_insts [dict keys $::eco_placed]

# nets of the patch
# A net of the patched netlist is found in the database by its driver: a
# register, clock gate, macro or port at the cone's edge, or a gate of the
# old netlist whose hash matched. Every other net is new.
set nets {}
proc patch_net {name} {
  global nets block prefix
  if { [dict exists $nets $name] } {
    return [dict get $nets $name]
  }
  set net [odb::dbNet_create $block ${prefix}_net_$name]
  if { $net == "NULL" } {
    error "eco: net ${prefix}_net_$name exists"
  }
  dict set nets $name $net
  return $net
}

proc driver_net {inst_name pin} {
  global block prefix
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    error "eco: $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block ${prefix}_net_[incr ::output_nets]]
    $iterm connect $net
  }
  return $net
}
set output_nets 0

# new registers and clock gates, scan flip-flops in place of plain ones
set new_cells {}
foreach entry $patch_registers {
  lassign $entry name master pins
  if { [regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour] } {
    set master SDFH${drive}_ASAP7_75t_$flavour
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if { $inst == "NULL" } {
    error "eco: cannot create $name"
  }
  lappend new_cells $inst
}

foreach entry $patch_boundaries {
  lassign $entry name kind inst_name pin
  if { $kind == "pin" } {
    dict set nets $name [driver_net $inst_name $pin]
  } else {
    set bterm [$block findBTerm $inst_name]
    if { $bterm == "NULL" } {
      error "eco: port $inst_name is not in the database"
    }
    dict set nets $name [$bterm getNet]
  }
}
set reused 0
foreach entry $patch_reused {
  lassign $entry name inst_name pin old_net
  if { [$block findInst $inst_name] != "NULL" } {
    dict set nets $name [driver_net $inst_name $pin]
  } elseif { [$block findNet $old_net] != "NULL" } {
    dict set nets $name [$block findNet $old_net]
  } else {
    error "eco: neither $inst_name nor net $old_net is in the database"
  }
  incr reused
}
puts "eco: [llength $patch_boundaries] nets at the cones' edges, $reused nets of the old cones kept"

# cells of the cones
foreach entry $patch_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}$name]
  if { $inst == "NULL" } {
    error "eco: cannot create ${prefix}$name"
  }
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend new_cells $inst
}

# The clock pins of the new cells are joined after placement; scan enables
# and scan inputs after that.
set clock_pins {}
foreach entry $patch_registers {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach {pin net_name} $pins {
    if { $pin == "CLK" } {
      dict set clock_pins $name [patch_net $net_name]
    } elseif { $pin != "SE" } {
      [$inst findITerm $pin] connect [patch_net $net_name]
    }
  }
}

# changed sinks take their new cones
set cut_nets {}
foreach entry $patch_sinks {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco: sink $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  if { $old != "NULL" } {
    lappend cut_nets $old
  }
}
puts "eco: [llength $new_cells] cells added, [llength $patch_sinks] pins joined to new cones"

# sweep
# A cell of the old logic whose outputs no longer drive anything is removed,
# and so on back through its inputs. Registers, clock gates, macros and
# physical cells stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}
set removed {}
set queue $cut_nets
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [loads $net] > 0 } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  set master [[$driver getMaster] getName]
  if { [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} $master] || [$driver isDoNotTouch] } {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [loads [$iterm getNet]] > 0 } {
      set busy 1
    }
  }
  if { $busy } {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  set queue [concat $queue $inputs]
}
set empty 0
foreach net [$block getNets] {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND} } {
    odb::dbNet_destroy $net
    incr empty
  }
}
set stream [open $build/feedback_enable_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
puts "eco: [llength $removed] cells removed, $empty nets left empty"

# placement
# Each new cell starts at the mean of the cells that it connects, new cells
# included once they have a place. A new flip-flop then moves to the driver
# of the clock leaf that it takes, so that its clock wire stays short, and
# the logic is placed again around it. All are legalized with every release
# 1.0 cell locked.
proc neighbour_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell != $inst && [$cell getPlacementStatus] ni {NONE UNPLACED} } {
        lappend places [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    }
  }
  return $places
}

proc place_by_neighbours {cells passes} {
  for { set pass 0 } { $pass < $passes } { incr pass } {
    foreach inst $cells {
      set places [neighbour_places $inst]
      if { [llength $places] == 0 } {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    if { [$inst getPlacementStatus] != "PLACED" } {
      error "eco: [$inst getName] has no connected cell to be placed by"
    }
  }
}

place_by_neighbours $new_cells 12

# clock leaves
# A pin whose patched clock is the clock port takes the nearest leaf of the
# register tree; one whose clock is an existing gate takes the output of the
# nearest copy of that gate, since each copy drives its registers without a
# tree. A new gate drives its own registers directly.
proc distance {inst x y} {
  lassign [$inst getLocation] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

proc nearest {candidates inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach candidate $candidates {
    lassign $candidate net driver
    set d [distance $driver $x $y]
    if { $d < $best_distance } {
      set best_distance $d
      set best $candidate
    }
  }
  return $best
}

set port_net [[$block findBTerm core_clk] getNet]
set leaves {}
set visited {}
set queue [list $port_net]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] && ![dict exists $visited [$inst getName]] } {
      dict set visited [$inst getName] 1
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    } elseif { [regexp {^(SDF|DFF|ICG)} $master] && [[$iterm getMTerm] getName] == "CLK" } {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend leaves [list $net [$iterm getInst]]
      }
    }
  }
}
puts "eco: [llength $leaves] leaves of the core clock's register tree"

# new gates first, since their registers follow them
set clocked {}
foreach name [dict keys $clock_pins] {
  if { [string match ICG* [[[$block findInst $name] getMaster] getName]] } {
    set clocked [linsert $clocked 0 $name]
  } else {
    lappend clocked $name
  }
}
set clock_leaf {}
set moved {}
foreach name $clocked {
  set inst [$block findInst $name]
  set net [dict get $clock_pins $name]
  set driver_iterm ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_iterm $iterm
    }
  }
  if { $net == $port_net } {
    lassign [nearest $leaves $inst] leaf driver
  } elseif { $driver_iterm != "" && [string match ICG* [[[$driver_iterm getInst] getMaster] getName]]
             && [lsearch -exact $new_cells [$driver_iterm getInst]] < 0 } {
    set gate_name [[$driver_iterm getInst] getName]
    set copies {}
    foreach copy [$block getInsts] {
      if { [$copy getName] == $gate_name || [string match ${gate_name}_* [$copy getName]] } {
        lappend copies [list [[$copy findITerm GCLK] getNet] $copy]
      }
    }
    lassign [nearest $copies $inst] leaf driver
  } else {
    set leaf $net
    set driver [$driver_iterm getInst]
  }
  dict set clock_leaf $name [list $leaf $driver]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    $inst setLocation {*}[$driver getLocation]
    lappend moved $inst
  }
}
set logic {}
foreach inst $new_cells {
  if { [lsearch -exact $moved $inst] < 0 && ![string match ICG* [[$inst getMaster] getName]] } {
    lappend logic $inst
  }
}
place_by_neighbours $logic 8
eco_legalize

set clock_report {}
dict for {name entry} $clock_leaf {
  lassign $entry leaf driver
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect $leaf
  lappend clock_report "$name [$leaf getName] [expr {[distance $driver {*}[$inst getLocation]] / 1000.0}] um"
}
puts "eco: clock pins\n  [join $clock_report "\n  "]"

# scan
# The new gate's test enable is that of the nearest release 1.0 gate. Each
# new flip-flop goes into the chain of the nearest flip-flop on the same
# clock leaf, or else the nearest on any core clock leaf, right after it,
# and takes that flip-flop's scan enable.
set chains {}
set headers {}
set position {}
set stream [open $::env(RELEASE_BUILD)/scan_chains.txt]
while { [gets $stream line] >= 0 } {
  set fields [split $line]
  if { [lindex $fields 0] == "chain" } {
    lappend headers $line
    lappend chains {}
  } else {
    lset chains end [concat [lindex $chains end] [list [lindex $fields 2]]]
    dict set position [lindex $fields 2] [list [lindex $fields 0] [lindex $fields 1]]
  }
}
close $stream

set gates {}
foreach inst $old_insts {
  set cell [$block findInst $inst]
  if { $cell != "NULL" && [string match ICG* [[$cell getMaster] getName]] } {
    lappend gates [list [[$cell findITerm SE] getNet] $cell]
  }
}
set flops {}
foreach chain $chains header $headers {
  if { [lindex [split $header] 3] != "core_clk" } {
    continue
  }
  foreach name [lrange $chain 0 end-1] {
    set cell [$block findInst $name]
    lappend flops [list [[$cell findITerm CLK] getNet] $cell]
  }
}
set scan_report {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    lassign [nearest $gates $inst] se_net gate
    [$inst findITerm SE] connect $se_net
    lappend scan_report "[$inst getName] test enable of [$gate getName]"
    continue
  }
  if { ![string match SDF* $master] } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set same {}
  foreach flop $flops {
    if { [lindex $flop 0] == $leaf } {
      lappend same $flop
    }
  }
  if { [llength $same] == 0 } {
    set same $flops
  }
  lassign [nearest $same $inst] - before
  lassign [dict get $position [$before getName]] chain index
  set after [$block findInst [lindex $chains $chain [expr {$index + 1}]]]
  set link [[$after findITerm SI] getNet]
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  [$inst findITerm SI] connect $link
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  set name [$inst getName]
  set members [lindex $chains $chain]
  lset chains $chain [linsert $members [expr {$index + 1}] $name]
  set index 0
  foreach member [lindex $chains $chain] {
    dict set position $member [list $chain $index]
    incr index
  }
  set flops [linsert $flops 0 [list $leaf $inst]]
  lappend scan_report "$name chain $chain after [$before getName]"
}
puts "eco: scan\n  [join $scan_report "\n  "]"

set stream [open $build/scan_chains.txt w]
foreach header $headers chain $chains {
  regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+) inversions (\d+)$} $header -> number clock length in out inversions
  set added [expr {[llength $chain] - $length}]
  puts $stream "chain $number clock $clock length [llength $chain] in $in out $out inversions [expr {$inversions + $added}]"
  set index 0
  foreach member $chain {
    puts $stream "$number $index $member"
    incr index
  }
}
close $stream

# repair of the changed paths
# Every release 1.0 cell and every net that the patch left alone are held,
# so that repair sizes and buffers only the new cells and the nets that
# they touch. Nets that kept their pins keep their extracted parasitics.
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RELEASE_BUILD)/final.spef
}
set held 0
foreach name $old_insts {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $::eco_before $name] && [dict get $::eco_before $name] == [eco_net_pins $net] } {
    $net setDoNotTouch 1
  }
}
puts "eco: $held release 1.0 cells held"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin 15 -cap_margin 15

# setup and hold of the changed paths
# Release 1.0's own worst paths are held below the margin, and repair stops
# at them once every worse path is mended. The nets of the new cones are
# timed on placement estimates here, which a first run found up to 19 ps
# short at SS once routed, so the second round repairs them again on the
# routed block's extraction.
repair_timing -setup -setup_margin 15 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 6 -max_iterations 200 -verbose
puts "eco: [patch_delay_cells ${prefix}_hold] delay cells in front of hold endpoints"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair's own cells take the ECO's prefix
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $::eco_placed $name] && ![string match ${prefix}* $name] && [lsearch -exact $new_cells $inst] < 0 } {
    $inst rename ${prefix}_repair_$renamed
    incr renamed
  }
}
puts "eco: $renamed repair cells renamed"
set stream [open $build/feedback_enable_added.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $::eco_placed [$inst getName]] } {
    puts $stream [$inst getName]
  }
}
close $stream
foreach name $old_insts {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

eco_legalize
puts "eco: [eco_take_off_changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/feedback_enable_congestion.rpt
global_connect

write_db $build/feedback_enable_edit.odb
