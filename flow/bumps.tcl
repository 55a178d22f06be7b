read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# M9 straps by rail
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}

# bumps every 50 um on each rail, VSS offset by 25 um both ways
# A 16 um pad covers the pair of M9 straps of its column, so each strap under it is fed at three points.
foreach net {VDD VSS} first_row {42.0 17.0} {
  set points {}
  foreach strap [lsort -real -index 0 [dict get $straps $net]] {
    lassign $strap x low high
    for {set y $first_row} {$y + 8 <= $high} {set y [expr {$y + 50}]} {
      foreach offset {-6 0 6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
