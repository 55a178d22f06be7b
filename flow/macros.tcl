set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]

# find the ten macros by their wrapper instance
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {lanes\\?\[(\d+)\\?\]\.u_lane[./]u_(work|tap)[./]u_macro$} $name -> lane kind]} {
    dict set macros $kind$lane $inst
  } elseif {[regexp {(?:^|[./])u_(coef|power)[./]u_macro$} $name -> kind]} {
    dict set macros $kind $inst
  } else {
    utl::error FLW 920 "macro $name belongs to no bank"
  }
}

# five facing pairs west to east, the pins of both macros of a pair face the channel between them
set pairs {{work0 tap0} {work1 tap1} {coef power} {work2 tap2} {work3 tap3}}
foreach pair $pairs {
  foreach key $pair {
    if {![dict exists $macros $key]} {
      utl::error FLW 921 "no macro found for $key"
    }
  }
}
if {[dict size $macros] != 10} {
  utl::error FLW 922 "expected 10 macros, found [dict size $macros]"
}

set master [[dict get $macros work0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
# pairs stand 6 um apart under a blockage, and the channels take the rest of the core width
set gap 6.0
set channel [expr {($core_xh - $core_xl - 10 * $width - 4 * $gap) / 5}]
if {$channel < 18.0} {
  utl::error FLW 923 "core width [expr {$core_xh - $core_xl}] um leaves channels of [format %.1f $channel] um"
}

# macro positions on the site grid, the outer macros flush with the core edges
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set gap [expr {round($gap / $site_width) * $site_width}]
set channel [expr {floor($channel / $site_width) * $site_width}]
utl::info FLW 924 "macro row: channels [format %.2f $channel] um, gaps [format %.2f $gap] um"
set west_x $core_xl
foreach pair $pairs {
  lassign $pair west east
  set east_x [expr {$west_x + $width + $channel}]
  place_macro -macro_name [[dict get $macros $west] getName] -location [list $west_x $core_yl] -orientation MY
  place_macro -macro_name [[dict get $macros $east] getName] -location [list $east_x $core_yl] -orientation R0
  set pair_end [expr {$east_x + $width}]
  set west_x [expr {$pair_end + $gap}]

  # hard keep-out over the gap to the next pair, whose rows are too short for a tap
  if {$pair ne [lindex $pairs end]} {
    odb::dbBlockage_create $block [expr {round($pair_end * $dbu)}] [expr {round($core_yl * $dbu)}] \
      [expr {round($west_x * $dbu)}] [expr {round(($core_yl + $height) * $dbu)}]
  }
}

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}
