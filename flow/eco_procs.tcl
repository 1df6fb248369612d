# Steps shared by the ECO stage's two rounds: the connections and places
# before the edits, delay cells for hold left by the repair, legalization of
# the new and resized cells only, and the nets to route again.

proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# connections and places before the edits
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_before {}
  foreach net [$block getNets] {
    dict set ::eco_before [$net getName] [eco_net_pins $net]
  }
  set ::eco_placed {}
  foreach inst [$block getInsts] {
    dict set ::eco_placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# hold left by the repair
# repair_timing gives up on input-port registers clocked after the mean
# (RSZ-0064), though their setup has 400 ps to spare. Each endpoint still
# short of hold gets a delay cell in front of its pin, where setup has more
# than 150 ps, in at most two rounds. PREFIX keeps the names of the two
# rounds apart.
proc eco_delay_cells {prefix} {
  set added 0
  for { set round 0 } { $round < 2 } { incr round } {
    set names {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend names [get_full_name [get_property $end endpoint]]
    }
    foreach name $names {
      set pin [get_pins $name]
      if { [get_property $pin direction] != "input" || [get_property $pin slack_max] < 150 } {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name ${prefix}_$added \
        -net_name ${prefix}_net_$added -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr added
    }
  }
  return $added
}

# Cells that kept their master and place are locked, so that only new and
# resized cells are legalized around them.
# A new cell that abutted a routed register took the access point of its D
# pin (DRT-1231), so new and resized cells keep one site from every cell.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $::eco_placed $name]
         && [dict get $::eco_placed $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires of every net whose pins changed are taken off for the router;
# returns their number
proc eco_take_off_changed {} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_placed $name] || [dict get $::eco_placed $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![dict exists $::eco_before $name] || [dict get $::eco_before $name] != [eco_net_pins $net] } {
      dict set changed $name $net
    }
  }
  foreach net [dict values $changed] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}
