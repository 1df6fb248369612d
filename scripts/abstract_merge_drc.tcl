set out $::env(OUT)
file mkdir $out

read_db $::env(ROUTED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vti_inst [$block findInst u_vti]
if { $vti_inst == "NULL" } {
  puts "FAIL abstract drc: the routed chip has no instance u_vti"
  exit 1
}
if { [$vti_inst getOrient] != "R0" } {
  puts "FAIL abstract drc: u_vti stands in [$vti_inst getOrient], the merge takes R0 only"
  exit 1
}

write_def $out/chip.def

proc um {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

# block pins and supply stripes, in the chip's coordinates
lassign [$vti_inst getOrigin] x0 y0
set file [open $out/pins.txt w]
set box [$vti_inst getBBox]
puts $file "block u_vti [[$vti_inst getMaster] getName] [um $x0] [um $y0] [um [$box xMax]] [um [$box yMax]]"
set pins 0
set stripes 0
set unshaped 0
foreach iterm [$vti_inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  set net [$iterm getNet]
  puts $file "net $name [expr {$net == "NULL" ? "-" : [$net getName]}]"
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set rect "[um [expr {[$shape xMin] + $x0}]] [um [expr {[$shape yMin] + $y0}]] [um [expr {[$shape xMax] + $x0}]] [um [expr {[$shape yMax] + $y0}]]"
      if { [$mterm getSigType] in {POWER GROUND} } {
        if { $layer == "M7" && [$shape getDY] >= $dbu } {
          puts $file "stripe $name $layer $rect"
          incr stripes
        }
      } else {
        puts $file "pin $name $layer $rect"
        incr pins
        incr shapes
      }
    }
  }
  if { $shapes == 0 && [$mterm getSigType] ni {POWER GROUND} } {
    puts $file "unshaped $name"
    incr unshaped
  }
}
close $file
puts "abstract drc: u_vti at [um $x0] [um $y0] with $pins signal pin shapes, $unshaped signal pins without a shape and $stripes M7 supply stripes"
