read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# bumps every 50 um on each rail, VSS offset by 25 um both ways, fed where the M9 straps run under a 16 um pad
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
foreach net {VDD VSS} first_row {25.0 50.0} {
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
