set stage 3_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# flow settings, as the flow's configuration states them
set settings {}
set config [open $::env(FLOW_SCRIPTS)/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 DIE_AREA {0 0 351.397 161.892}} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fail "setting $name is not $value"
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists ::env($name)] && $::env($name) ne [dict get $settings $name]} {
    fail "$name overridden to $::env($name)"
  }
}

# outline about 2.2 to 1, long side east-west
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
if {$aspect < 2.0 || $aspect > 2.4} {
  fail "outline [format %.1f $width] x [format %.1f $height] um, aspect [format %.2f $aspect]"
}

# utilization of standard cells and macros over the core, as sized at the floorplan
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $cell_area $macro_area $utilization]
if {$utilization < 50 || $utilization > 62} {
  fail "utilization [format %.1f $utilization]% is far from 54%"
}

# macros in five facing pairs along the south core edge, west MY and east R0, pins into the channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
set names {}
foreach entry $macros {
  set inst [lindex $entry 1]
  regsub -all {\\} [$inst getName] {} name
  regsub -all {/} $name {.} name
  regexp {(lanes\[\d+\]\.u_lane.u_(?:work|tap)|u_coef|u_power)} $name -> short
  lappend names $short
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    fail "macro $name is not on the south core edge"
  }
}
set expected {lanes[0].u_lane.u_work lanes[0].u_lane.u_tap lanes[1].u_lane.u_work lanes[1].u_lane.u_tap u_coef u_power
  lanes[2].u_lane.u_work lanes[2].u_lane.u_tap lanes[3].u_lane.u_work lanes[3].u_lane.u_tap}
if {[join $names] ne [join $expected]} {
  fail "macro order west to east is $names"
}
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
  set west [lindex $macros [expr {2 * $pair}] 1]
  set east [lindex $macros [expr {2 * $pair + 1}] 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "pair $pair is [$west getOrient] [$east getOrient], not MY R0"
  }
  set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  if {$channel < 18 || $channel > 40} {
    fail "pair $pair has a channel of $channel um"
  }
  foreach inst [list $west $east] side {east west} {
    set box [$inst getBBox]
    set pin_x [[[$inst findITerm clk] getBBox] xMin]
    set distance [expr {$side eq "east" ? [$box xMax] - $pin_x : $pin_x - [$box xMin]}]
    if {$distance > 1000} {
      fail "[$inst getName] does not face its pins $side"
    }
  }
}

# keep-outs: a hard placement blockage in each gap between pairs, and no row within 2 um of a macro
set blockages 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    incr blockages
  }
}
if {$blockages < 4} {
  fail "$blockages hard placement blockages between the pairs, 4 planned"
}
set halo [expr {round(2 * $dbu) - 1}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] reaches into the halo of [[lindex $entry 1] getName]"
      break
    }
  }
}

# pin sides by interface, on signal layers up to M7
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set side north
  if {[string match s_axis_* $name]} {
    set side west
  } elseif {[string match m_axis_* $name]} {
    set side east
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getRoutingLevel]
      if {$layer < 2 || $layer > 7} {
        fail "pin $name on [[$box getTechLayer] getName]"
      }
      set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side]} {
        fail "pin $name is not on the $side edge"
      }
    }
  }
}

# eight scan chains from scan_in to scan_out, seven on clk and one on csr_clk, through every scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_port [$iterm getInst] [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "CLK" : "A"}]]
    }
  }
  return ""
}

# scan pins and ports that a net reaches, through any buffers that repair has put on it
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend sinks [list flop $inst]
    } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[scan_sinks $out]
      }
    }
  }
  return $sinks
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 7 ? "csr_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end "scan_out\[$chain\]"
  set length 0
  set reached 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach sink [scan_sinks $net] {
      lassign $sink kind object
      if {$kind eq "port"} {
        if {$object eq $end} {
          set reached 1
        }
      } else {
        set flop $object
        if {[clock_port $flop CLK] ne $clock} {
          fail "[$flop getName] on chain $chain is not clocked by $clock"
        }
        set next [[$flop findITerm QN] getNet]
        incr length
      }
    }
    if {$reached} {
      break
    }
    set net $next
  }
  if {!$reached || $length == 0} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to $end"
  }
  puts "scan chain $chain: $length flops"
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 960 "[llength $failures] floorplan checks failed"
}
puts "floorplan checks passed"
