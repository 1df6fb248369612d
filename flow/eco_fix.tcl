source [file join [file dirname [info script]] corners.tcl]

# second round of the ECO stage
# The first round repairs on the routed block's extraction, but the nets of
# the cells it adds have no parasitics while it repairs: its new clock
# buffers moved the clock of a few scan-in endpoints after routing (hold
# -12.8 ps at the slow corner on its database), and one of its wire buffers
# drove four registers over the slew and capacitance limits. This round reads
# the first round's routed database with its own extraction and repairs
# slew, capacitance, setup and hold on the data paths only; the clock tree
# is left as the first round made it.
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Placement estimates first and the extraction over them: every net that
# the repair leaves alone keeps its extracted parasitics, and every net that
# it changes or adds is estimated again from placement. Without the
# estimates such nets had no wire at all in the repair (a first run of this
# round: one of its slew buffers read 321.6 ps and one endpoint -2.9 ps of
# setup once routed, where the repair had left +3.6 ps).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
file delete $build/eco_fix_taken_off.txt

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
source $flow/eco_procs.tcl
eco_snapshot

# Slew on routed wires
# repair_design judges a net by its placement estimate, so a routed net whose
# far loads see more than the limit through a resistive route can pass it:
# on release 2.0's first-round extraction a wire buffer's net of 35 fF read
# 328 ps at loads 85 um away, and a scan flop's output 337 ps at a scan input
# 27 um away, both left as they were by the repair. Each net with a load over
# the slew limit at either corner gets a buffer halfway between its driver and
# the middle of its far loads (those more than half the farthest load's
# distance away), which then drives them. This comes before the other edits,
# since insert_buffer refuses parasitics that they leave marked stale.
proc eco_slew_buffers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if { [lindex $line end] != "(VIOLATED)" } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin == "" || [get_property $pin direction] != "input" } {
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set added 0
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if { $driver == "NULL" || [llength $loads] == 0 } {
      error "eco_fix: slew net $name has no driver or no load"
    }
    lassign [$driver getAvgXY] found x0 y0
    set far 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $x0) + abs($y - $y0) > $far / 2.0 } {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    set x [expr {($x0 + $sx / [llength $pins]) / 2000.0}]
    set y [expr {($y0 + $sy / [llength $pins]) / 2000.0}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -buffer_name eco_fix_slew_$added \
      -net_name eco_fix_slew_net_$added -location [list $x $y]
    puts [format "eco_fix: net %s, %d of %d loads behind a buffer at (%.1f, %.1f) um" $name [llength $pins] \
      [llength $loads] $x $y]
    incr added
  }
  return $added
}
puts "eco_fix: [eco_slew_buffers] buffers for slew on routed wires"

# Late port registers
# Sign-off bounds each port register's clock arrival to 47.2 ps from the mean
# of every core_clk register. The tree stage gave early port leaves buffers
# of their own, and the first ECO round moves early port registers toward the
# mean, but nothing moved late ones: on release 2.0's first signed-off final
# database 62 port registers stood over the bound at SS, up to 83.6 ps late,
# in three groups behind the quad front end's stage-8 clock gates (two of
# them behind the tree stage's port buffers clkbuf_port_15 and 16). Each group
# of port registers more than MARGIN ps after the mean moves up the tree one
# step a round, at most two rounds: a group behind a port buffer of the tree
# stage or the first round takes the buffer's input net, and the buffer, then
# driving nothing, is removed (other buffers stay); a
# group behind a clock gate keeps its gate, whose clock pin moves to the net
# in front of its leaf buffer. The hold repair below then covers the paths
# that the earlier clocks shorten.
# The functional SDC times scan_in and scan_out against core_clk too, so the
# chains' first and last flops are port registers for sign-off (965 of them
# on release 2.0's final database, where the tree stage's list holds 920):
# sign-off's only register over the bound there, u_agu.cand_valid[3], 83.7 ps
# late at SS, is chain 18's first flop, on a leaf whose buffer is fed by the
# resistive level-4 net clknet_4_13_0_core_clk_regs. This round adds them.
# A late register on an ungated leaf of the tree, which keeps other loads,
# moves alone to the nearest ungated leaf net whose driver's output arrives
# within MARGIN of the mean.
source $flow/port_clocks.tcl
# flops reached from scan_in or reaching scan_out through buffers and hold cells
proc eco_scan_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match scan_in* $name] } {
      set queue [list [$bterm getNet]]
      set seen {}
      while { [llength $queue] } {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if { [dict exists $seen [$net getId]] } { continue }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
          if { [$iterm getIoType] != "INPUT" } { continue }
          set inst [$iterm getInst]
          if { [string match SDFH* [[$inst getMaster] getName]] } {
            dict set registers [$inst getName] 1
          } else {
            foreach output [$inst getITerms] {
              if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
    } elseif { [string match scan_out* $name] } {
      set net [$bterm getNet]
      for { set depth 0 } { $depth < 20 } { incr depth } {
        set driver [eco_net_driver $net]
        set inst [$driver getInst]
        if { [string match SDFH* [[$inst getMaster] getName]] } {
          dict set registers [$inst getName] 1
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  return [dict keys $registers]
}
# 1 where a clock net comes from the core_clk port through buffers only
proc eco_ungated {net} {
  for { set depth 0 } { $depth < 30 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "core_clk" } { return 1 }
    }
    set inst [[eco_net_driver $net] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
proc eco_register_mean {} {
  set total 0.0
  set count 0
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    if { [string match SDFH* [get_property $cell ref_name]] } {
      set total [expr {$total + [get_property [get_pins -of_objects $cell -filter "name==CLK"] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
# moves a late register alone to the nearest ungated leaf net near the mean
proc eco_move_register {name margin} {
  set block [ord::get_db_block]
  set mean [eco_register_mean]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock_pin [$inst findITerm CLK]
  set own [$clock_pin getNet]
  set best ""
  set best_distance 0
  foreach leaf [$block getInsts] {
    if { ![regexp {^clkbuf_leaf_[0-9]+_core_clk(_regs)?$} [$leaf getName]] } { continue }
    set net [[$leaf findITerm Y] getNet]
    if { $net == "NULL" || [$net getName] == [$own getName] } { continue }
    set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    if { abs($arrival - $mean) > $margin } { continue }
    set lbox [$leaf getBBox]
    set distance [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2 - $x) + abs(([$lbox yMin] + [$lbox yMax]) / 2 - $y)}]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    puts "eco_fix: no leaf net within $margin ps of the mean for $name"
    return 0
  }
  if { ![eco_ungated $best] } {
    error "eco_fix: [$best getName] is not an ungated core_clk net"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "eco_fix: %s moves from %s to %s, %.1f um away" $name [$own getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  return 1
}
proc eco_late_port_groups {margin} {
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
  set groups {}
  foreach name $::eco_port_registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if { $arrival > $mean + $margin } {
      dict lappend groups [[[$block findInst $name] findITerm CLK] getNet] $name
    }
  }
  set ::eco_late_registers $groups
  puts [format "eco_fix: port registers: mean %.1f ps, %d clock nets with registers over %.0f ps late" \
    $mean [dict size $groups] $margin]
  return [dict keys $groups]
}
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  error "eco_fix: clock net [$net getName] has no driver"
}
proc eco_port_skew {margin} {
  set block [ord::get_db_block]
  set ::eco_port_registers [lsort -unique [concat [core_port_registers] [eco_scan_port_registers]]]
  puts "eco_fix: [llength $::eco_port_registers] port registers with the scan ports' first and last flops"
  set moves 0
  for { set round 0 } { $round < 2 } { incr round } {
    set nets [eco_late_port_groups $margin]
    if { [llength $nets] == 0 } {
      break
    }
    foreach net $nets {
      set driver [[eco_net_driver $net] getInst]
      set master [[$driver getMaster] getName]
      if { [string match BUF* $master] && ![string match *clkbuf_port_* [$driver getName]] } {
        # a slew buffer of the first round stays, or the clock pins' slew
        # that it mended would come back; on an ungated leaf of the tree the
        # late registers move alone
        if { [eco_ungated $net] } {
          foreach name [dict get $::eco_late_registers $net] {
            incr moves [eco_move_register $name $margin]
          }
          continue
        }
        puts "eco_fix: [$net getName] stays behind [$driver getName], which is no port buffer"
        continue
      } elseif { [string match BUF* $master] } {
        set upper [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if { [$iterm getIoType] == "INPUT" } {
            $iterm disconnect
            $iterm connect $upper
          }
        }
        puts "eco_fix: [$net getName]'s loads move to [$upper getName], in front of [$driver getName]"
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      } elseif { [string match ICG* $master] } {
        set clock_pin [$driver findITerm CLK]
        set leaf [[eco_net_driver [$clock_pin getNet]] getInst]
        if { ![string match BUF* [[$leaf getMaster] getName]] } {
          error "eco_fix: [$driver getName]'s clock comes from [$leaf getName], not a buffer"
        }
        set upper [[$leaf findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        puts "eco_fix: [$driver getName]'s clock pin moves to [$upper getName], in front of [$leaf getName]"
      } else {
        error "eco_fix: late port registers on [$net getName] behind $master"
      }
      incr moves
    }
  }
  eco_late_port_groups $margin
  return $moves
}
puts "eco_fix: [eco_port_skew 30] clock moves for late port registers"

# Chain ends
# The tree stage orders each chain by clock leaf and then trades the last
# flop with the one before it where the last is a synchronizer's first stage.
# Where the last two are both first stages, a first stage still ends the
# chain and drives its scan_out port besides its second stage: chain 13 of
# release 2.0 ended on the ring reset synchronizer's first stage after the
# request synchronizer's, which sign-off's crossings check refused. Here the
# last flop of such a chain that is not a first stage moves to its end: the
# first stage after it takes its scan input, it takes the last first stage's
# output as its own scan input, and the load on the last first stage's output
# that leads to the port (the port's buffer or the first of the buffers in
# front of it) moves to its output. No cell is added or removed, and the
# nets that change all lie among the chain's last flops. The tree stage's
# order file stays as written; the chain's members and length are unchanged.
proc eco_chain_ends {chain_file} {
  set block [ord::get_db_block]
  set chains {}
  set stream [open $chain_file]
  while { [gets $stream line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 3 && [string is integer -strict [lindex $fields 0]] } {
      dict lappend chains [lindex $fields 0] [lindex $fields 2]
    }
  }
  close $stream
  if { [dict size $chains] != 24 } {
    error "eco_fix: [dict size $chains] chains in $chain_file, not 24"
  }
  set moved 0
  dict for {chain names} $chains {
    set last [expr {[llength $names] - 1}]
    set index $last
    while { $index >= 0 && [string match *sync.stage1* [lindex $names $index]] } {
      incr index -1
    }
    if { $index == $last } {
      continue
    }
    if { $index < 0 } {
      error "eco_fix: chain $chain holds only synchronizer first stages"
    }
    set insts {}
    foreach name [list [lindex $names $index] [lindex $names [expr {$index + 1}]] [lindex $names $last] \
                    "scan_out_${chain}_buffer"] {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "eco_fix: no instance $name in chain $chain"
      }
      lappend insts $inst
    }
    lassign $insts flop next end port_buffer
    # the load on the last first stage's output that leads to the port
    set load [$port_buffer findITerm A]
    while { 1 } {
      set driver NULL
      foreach iterm [[$load getNet] getITerms] {
        if { [$iterm getIoType] == "OUTPUT" } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == $end } {
        break
      }
      if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
        error "eco_fix: chain $chain reaches its port through something other than buffers"
      }
      set load [$driver findITerm A]
    }
    set flop_in [$flop findITerm SI]
    set next_in [$next findITerm SI]
    set before [$flop_in getNet]
    $next_in disconnect
    $next_in connect $before
    $flop_in disconnect
    $flop_in connect [[$end findITerm QN] getNet]
    $load disconnect
    $load connect [[$flop findITerm QN] getNet]
    puts "eco_fix: chain $chain now ends on [$flop getName] after [$end getName]"
    incr moved
  }
  return $moved
}
puts "eco_fix: [eco_chain_ends $build/scan_chains.txt] chains no longer end on a synchronizer's first stage"

# Hold cells on failing setup paths
# The hold repair at global route works on placement estimates. On the first
# round's extraction every hold cell on a failing setup path had 70 to 150 ps
# of hold slack at the fast corner through it, and one of them drove 13 loads
# of a cache bank's tag write data at 239 ps (the worst path, -41.4 ps). Each
# such cell becomes a plain buffer of its threshold flavour and drive for its
# fanout, and is put back where the hold slack through it would fall below
# MARGIN ps at either corner. Resizing keeps every net, so the incremental
# global route has nothing to merge.
proc eco_swap_hold_cells {margin} {
  set swapped 0
  set tried {}
  for { set round 0 } { $round < 4 } { incr round } {
    set cells {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $cell]
        if { [string match HB* [get_property $cell ref_name]] && ![dict exists $tried $name] } {
          dict set cells $name 1
        }
      }
    }
    if { [dict size $cells] == 0 } {
      break
    }
    foreach name [dict keys $cells] {
      dict set tried $name 1
      set old [get_property [get_cells $name] ref_name]
      if { ![regexp {_ASAP7_75t_([A-Z]+)$} $old -> flavour] } {
        error "eco_fix: no threshold flavour in $old"
      }
      set out [get_pins $name/Y]
      set fanout [llength [get_pins -of_objects [get_nets -of_objects $out] -filter "direction==input"]]
      set new [expr { $fanout > 4 ? "BUFx4_ASAP7_75t_$flavour" : "BUFx2_ASAP7_75t_$flavour" }]
      replace_cell $name $new
      if { [get_property $out slack_min] < $margin } {
        replace_cell $name $old
      } else {
        incr swapped
      }
    }
  }
  return $swapped
}
puts "eco_fix: [eco_swap_hold_cells 10] hold cells on failing setup paths swapped for plain buffers"
# The edits leave parasitics marked stale, which the repairs refuse (EST-0104),
# and the worst slack that the timer keeps read -412.8 ps after them where no
# path was below -34.3 ps. Estimating and reading the extraction again gives
# every net in it its extracted parasitics, the swapped cells' too; the new
# nets keep their placement estimates, and a net that lost or gained a load
# keeps the extraction of its old wire until it is routed again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_corner_slack

# The margins are wider than the first round's, since the nets that this
# round changes are timed on placement estimates until they are routed again.
repair_design -slew_margin 15 -cap_margin 15
# Buffer removal merges two nets' global routes, which stopped the first run
# of this round on the routed block (GRT-0703, no segment at a pin).
repair_timing -setup -setup_margin 15 -max_iterations 200 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 6 -max_iterations 200 -verbose
puts "eco_fix: [eco_delay_cells eco_fix_hold] delay cells in front of hold endpoints"
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

eco_legalize
puts "eco_fix: [eco_take_off_changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/eco_fix_congestion.rpt
global_connect

write_db $build/eco_fix_edit.odb
