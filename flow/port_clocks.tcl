# registers on paths from the inputs and to the outputs
# Scan ports and the clock ports are left out, since scan paths are not
# timed in functional mode.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "INPUT" && ![regexp {^(core_clk|ring_clk|scan_en|scan_in)} [$bterm getName]] } {
      lappend queue [$bterm getNet]
    }
  }
  while { [llength $queue] } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] } {
        if { [[$iterm getMTerm] getName] == "D" } {
          dict set registers [$inst getName] 1
        }
      } elseif { ![string match ICG* $master] && ![[$inst getMaster] isBlock] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set seen {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && ![string match scan_out* [$bterm getName]] } {
      lappend queue [$bterm getNet]
    }
  }
  while { [llength $queue] } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "OUTPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match SDFH* $master] } {
        dict set registers [$inst getName] 1
      } elseif { ![[$inst getMaster] isBlock] } {
        foreach input [$inst getITerms] {
          if { [$input getIoType] == "INPUT" && [$input getNet] != "NULL" && [[$input getMTerm] getName] ni {CLK clk} } {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  dict keys $registers
}

# port registers clocked by core_clk
proc core_port_registers {} {
  set core_registers {}
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    dict set core_registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set registers [lmap name [port_registers] {expr {[dict exists $core_registers $name] ? $name : [continue]}}]
  puts "port registers: [llength $registers] on core_clk"
  return $registers
}

# early leaves
# Port registers clocked more than the given margin before the mean of
# every core_clk register, grouped by the net that clocks them.
proc early_port_leaves {registers margin} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    if { [string match SDFH* [get_property $cell ref_name]] } {
      set total [expr {$total + [get_property [get_pins -of_objects $cell -filter "name==CLK"] arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set early {}
  set worst 0.0
  foreach name $registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if { $arrival < $mean - $margin } {
      set iterm [[$block findInst $name] findITerm CLK]
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  puts [format "port registers: mean %.1f ps over %d registers, worst %.1f ps from it, %d leaves early" \
    $mean $count $worst [dict size $early]]
  return $early
}

# a clock buffer for each early leaf's port registers, at their middle
proc buffer_port_leaves {early prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${prefix}_*]]
  dict for {name iterms} $early {
    set master [$db findMaster [expr {[llength $iterms] > 4 ? "BUFx4f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  dict size $early
}
