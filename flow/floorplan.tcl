source [file join [file dirname [info script]] load.tcl]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}

read_verilog $build/synth.v
link_design vti
read_sdc $flow/vti.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The L is the bounding box W x H less its north-east quarter. The outline was
# fixed at RTL freeze from the placed area (21,444 um2 of cells, taps and
# macros) at 52% over the L, and is drawn from these numbers since.
set width 244.188
set height 225.180
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
puts [format "outline: %.3f x %.3f um, L %.0f um2" $width $height [expr {0.75 * $width * $height}]]

# The core stands two rows inside the die, so that no rail lies on the die's edge.
set outline [list 0 0 $width 0 $width $half_height $half_width $half_height $half_width $height 0 $height]
set margin 0.54
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$half_height - $margin}] \
  [expr {$half_width - $margin}] [expr {$half_height - $margin}] [expr {$half_width - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# notch kept free of cells and wiring, since it belongs to the texture filter
odb::dbBlockage_create $block [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# macros
# Each cache group is two columns of four 128x64 macros, tag over entry, whose
# pins (all on the macro's west side) face a channel between the columns that
# holds the bank logic and the hold buffers. The west column is mirrored.
# Macros in a column stand two rows apart. Abutted, the M4 pin nearest a
# macro's lower edge (rd_out[0]) broke the spacing to the macro below, and the
# router left those eight markers after 60 iterations.
proc place_column {macros x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
  foreach macro $macros {
    set y [expr {floor(($y - [[$macro getMaster] getHeight] / double($dbu)) / 0.27) * 0.27}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y - 0.54}]
  }
}

set cache {}
set hash {}
set fifo {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend cache $inst }
    fakeram7_64x28 { lappend hash $inst }
    fakeram7_256x34 { lappend fifo $inst }
  }
}
if { [llength $cache] != 16 || [llength $hash] != 4 || [llength $fifo] != 1 } {
  error "floorplan: expected 16 cache, 4 hash and 1 FIFO macros, found [llength $cache], [llength $hash] and [llength $fifo]"
}

# bank order from the instance names, tag first within a bank
set ranked {}
foreach macro $cache {
  set name [$macro getName]
  if { ![regexp {bank[^0-9]*([0-7])} $name -> bank] } {
    error "floorplan: no bank number in $name"
  }
  lappend ranked [list $bank [expr {[string match *tag* $name] ? 0 : 1}] $macro]
}
set cache [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}]

set macro_width 16.72
set channel 20.0

# group W, banks 0 to 3, in the west arm against the north edge
# The filter-output pins of pixels 2 and 3 take the lowest 24 um of the
# notch's west edge, so the columns start above them, and the channel opens
# south onto the hub.
set west_x [expr {$half_width - 10.0 - 2 * $macro_width - $channel}]
set top_y [expr {$height - 0.8}]
place_column [lrange $cache 0 3] $west_x $top_y MY
place_column [lrange $cache 4 7] [expr {$west_x + $macro_width + $channel}] $top_y R0

# group S, banks 4 to 7, in the south arm east of the pins of pixels 0 and 1
# The hub lies west of this group, so a net into its channel would have to
# cross the west column. Each column is split between its second and third
# macro by a 10 um passage that leads from the hub into the channel.
set south_x [expr {$half_width + 26.0}]
set top_y [expr {$half_height - 8.0}]
set passage 10.0
foreach first {8 12} x [list $south_x [expr {$south_x + $macro_width + $channel}]] orientation {MY R0} {
  place_column [lrange $cache $first [expr {$first + 1}]] $x $top_y $orientation
  place_column [lrange $cache [expr {$first + 2}] [expr {$first + 3}]] $x [expr {$top_y - 2 * 21.6 - 0.54 - $passage}] $orientation
}

# feedback deduplicator against the east edge of the south arm, pins facing west
set hash_x [expr {$width - $margin - [[[lindex $hash 0] getMaster] getWidth] / double($dbu)}]
place_column [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hash] \
  $hash_x [expr {$half_height - 52.0}] R0
set fifo_x [expr {$width - $margin - [[[lindex $fifo 0] getMaster] getWidth] / double($dbu)}]
place_column $fifo $fifo_x [expr {$half_height - 4.0}] R0

foreach macro [concat $cache $hash $fifo] {
  $macro setPlacementStatus FIRM
}

# tap cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# pins
# Pins stand two tracks apart: M4 on the vertical edges, M5 on the horizontal
# ones. Each interface starts at a given point and runs along its edge.
# The filter output stands four tracks apart, since its 241 pins at two
# tracks gave via spacing errors and shorts where their wires met.
proc place_pin_run {names edge start {pitch 0.096}} {
  set offset 0.012
  set depth 0.084
  upvar #0 width width height height half_width half_width half_height half_height
  set position [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west { set layer M4; set location [list [expr {$depth / 2}] $position] }
      notch_west { set layer M4; set location [list [expr {$half_width - $depth / 2}] $position] }
      south { set layer M5; set location [list $position [expr {$depth / 2}]] }
      notch_south { set layer M5; set location [list $position [expr {$half_height - $depth / 2}]] }
      north { set layer M5; set location [list $position [expr {$height - $depth / 2}]] }
    }
    set size [expr {$layer == "M4" ? [list $depth 0.024] : [list 0.024 $depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

proc pixels {first last} {
  set names {}
  for { set bit [expr {60 * $first}] } { $bit < 60 * ($last + 1) } { incr bit } {
    lappend names "fo_data\[$bit\]"
  }
  return $names
}

# quad input, west edge middle
set quad [concat [bits qi_valid] [bits qi_ready] [bits qi_pt_sel*] [bits qi_lod*] [bits qi_u*] [bits qi_v*]]
place_pin_run $quad west [expr {$half_height - 0.096 * [llength $quad] / 2}]

# filter output: pixels 0 and 1 on the notch's south edge, 2 and 3 on its west edge, from the corner
place_pin_run [concat [bits fo_valid] [pixels 0 1]] notch_south [expr {$half_width + 0.5}] 0.192
place_pin_run [pixels 2 3] notch_west [expr {$half_height + 0.5}] 0.192

# south edge, west to east: scan, L2 request and response, clock and reset at the hub, feedback at the east end
place_pin_run [concat [bits scan_en] [bits scan_in*] [bits scan_out*]] south 10.0
place_pin_run [concat [bits l2_req_valid] [bits l2_req_ready] [bits l2_req_id*] [bits l2_req_addr*] \
  [bits l2_rsp_valid] [bits l2_rsp_ready] [bits l2_rsp_id*] [bits l2_rsp_data*]] south [expr {$half_width - 75.0}]
place_pin_run [list core_clk core_rst_n] south [expr {$half_width - 6.0}]
place_pin_run [concat [bits fb_valid] [bits fb_ready] [bits fb_page*]] south [expr {$width - 28.0}]

# register ring and its clock, north-west
place_pin_run [concat [list ring_clk ring_rst_n] [bits ring_in_valid] [bits ring_in_data*] \
  [bits ring_out_valid] [bits ring_out_data*]] north 6.0

# power grid
# M1 and M2 rails, M5 straps that also cross the macros' M4 pins, M6 straps,
# and M7 stripes that are the block's supply pins. Each of M6 and M7 gives
# at most a quarter of its tracks to the grid.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 stripes run to the die's edge, where the chip's straps meet them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart and the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

# The deduplicator's macros get M5 and M6 straps of their own at 2.16 and
# 2.7 um. On the core's straps each 64x28 macro, 6 um tall, met the M6 straps
# at two or three vias, and the static drop there reached 3.5%. These macros
# stand 0.2 um apart, and a halo would take each one's straps off the next.
define_pdn_grid -name deduplicator_macros -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeram7_256x34} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid deduplicator_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid deduplicator_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid deduplicator_macros -layers {M4 M5}
add_pdn_connect -grid deduplicator_macros -layers {M5 M6}
add_pdn_connect -grid deduplicator_macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $build/floorplan.odb
