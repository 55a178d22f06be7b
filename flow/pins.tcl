set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_xl [expr {[$die xMin] / double($dbu)}]
set die_xh [expr {[$die xMax] / double($dbu)}]
set die_yh [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# spreads ports evenly over a span of one edge, each on a routing track of its layer
proc place_edge {names edge layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set offset [expr {[$tech_layer getOffset] / 1000.0}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 901 "$count pins do not fit on the $edge edge between $low and $high um"
  }
  # a pin runs along its layer's direction at the layer's width, so that it takes one track of the edge;
  # twice the width breaks the deck's rule against even multiples of the minimum width
  set width [expr {[$tech_layer getWidth] / 1000.0}]
  set size [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [list 0.4 $width] : [list $width 0.4]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# streams above the macro row, west and east
set macro_height 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    }
  }
}
set band_low [expr {[$core yMin] / double($dbu) + $macro_height + 4}]
set band_high [expr {$die_yh - 3}]
place_edge [port_names {s_axis_*}] west M4 $band_low $band_high
place_edge [port_names {m_axis_*}] east M4 $band_low $band_high

# north edge, west to east: axi4-lite, resets and clocks in the middle, scan
set middle [expr {($die_xl + $die_xh) / 2}]
place_edge [port_names {s_axil_*}] north M5 [expr {$die_xl + 10}] [expr {$middle - 12}]
place_edge {rst_n csr_rst_n clk csr_clk} north M5 [expr {$middle - 8}] [expr {$middle + 8}]
place_edge [port_names {scan_*}] north M5 [expr {$middle + 12}] [expr {$die_xh - 10}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "ports without a side: $unplaced"
}
