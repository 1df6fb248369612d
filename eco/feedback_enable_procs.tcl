# hold left by the repair on the changed nets, as in the routed block's ECO
proc patch_delay_cells {prefix} {
  set added 0
  for { set round 0 } { $round < 2 } { incr round } {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if { [get_property $pin direction] == "input" && ![$net isDoNotTouch] && [get_property $pin slack_max] > 150 } {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name ${prefix}_$added \
        -net_name ${prefix}_net_$added -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr added
    }
  }
  return $added
}

# endpoints outside the fan-out of CELLS
# The fan-out is traced in the database through combinational cells to the
# data and enable pins of registers, clock gates and macros. Every register
# data pin and gate enable that it does not reach is returned.
proc patch_other_ends {cells} {
  set ends {}
  set visited {}
  set queue {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]] } {
        dict set ends [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set others {}
  set found {}
  foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */ENA]] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if { [dict exists $ends $name] } {
      dict set found $name 1
    } else {
      lappend others $pin
    }
  }
  foreach name [dict keys $ends] {
    if { [regexp {/(D|ENA)$} $name] && ![dict exists $found $name] } {
      error "eco: endpoint $name is not found by timing"
    }
  }
  puts "eco: [dict size $ends] endpoints in the fan-out of [llength $cells] cells, [llength $others] others"
  return $others
}
