set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# plan view at two pixels a micron: macros grey, keep-outs orange, scan flops blue, clock tree magenta,
# other cells green, pins red; fill and taps are left out
set pixel [expr {$dbu / 2}]
set width [expr {int(ceil([$die dx] / $pixel))}]
set height [expr {int(ceil([$die dy] / $pixel))}]
set image [lrepeat [expr {$width * $height}] {255 255 255}]

proc paint {xl yl xh yh color} {
  upvar image image width width height height pixel pixel
  set column_low [expr {max(0, int($xl / $pixel))}]
  set column_high [expr {min($width - 1, int(($xh - 1) / $pixel))}]
  set row_low [expr {max(0, int($yl / $pixel))}]
  set row_high [expr {min($height - 1, int(($yh - 1) / $pixel))}]
  for {set row $row_low} {$row <= $row_high} {incr row} {
    for {set column $column_low} {$column <= $column_high} {incr column} {
      lset image [expr {($height - 1 - $row) * $width + $column}] $color
    }
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {244 177 131}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set output [$inst getFirstOutput]
  set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {[$master isBlock]} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {127 127 127}
  } elseif {[string match SDFH* [$master getName]]} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {46 117 182}
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {$clock_cell} {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {204 0 153}
  } else {
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] {112 173 71}
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      paint [expr {[$box xMin] - $pixel}] [expr {[$box yMin] - $pixel}] [expr {[$box xMax] + $pixel}] [expr {[$box yMax] + $pixel}] {192 0 0}
    }
  }
}

set ppm $::env(REPORTS_DIR)/$stage.ppm
set channel [open $ppm wb]
puts -nonewline $channel "P6 $width $height 255\n"
puts -nonewline $channel [binary format c* [concat {*}$image]]
close $channel
exec convert $ppm $::env(REPORTS_DIR)/$stage.png
