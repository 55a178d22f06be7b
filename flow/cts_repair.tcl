set block [ord::get_db_block]
estimate_parasitics -placement

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  return [get_property [pin_of $iterm] arrival_max_rise]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# clock buffers and register clock pins below a net
proc subtree {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          subtree [$output getNet] buffers sinks
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
    }
  }
}

# SRAM clock pins
# each SRAM gets a buffer of its own beside the pin, fed from the output in its branch, within 80 um, whose
# arrival leads the branch's registers by the planned amount and the buffer's own delay; the feed moves
# earlier or later while the measured lead is off by more than 10 ps
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lead $::env(SRAM_CLOCK_LEAD)
set driver_delay 30.0
set registers [dict create]
set gates [dict create]
set goal [dict create]
set taps [dict create]

proc lead_of {block registers name} {
  set values {}
  foreach pin [dict get $registers $name] {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [expr {[mean $values] - [arrival [[$block findInst $name] findITerm clk]]}]
}

proc tap_entries {outputs pin_x pin_y dbu} {
  set near {}
  set all {}
  foreach output $outputs {
    lassign [[$output getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set entry [list [arrival $output] $distance $output]
    lappend all $entry
    if {$distance < 80.0} {
      lappend near $entry
    }
  }
  return [list $near $all]
}

dict for {name net_name} $::sram_clock_nets {
  set root [$block findNet $net_name]
  set buffers {}
  set sinks {}
  subtree $root buffers sinks
  dict set registers $name [lmap iterm $sinks {pin_of $iterm}]
  dict set gates $name [[$root getFirstOutput] getInst]
  set registers_mean [mean [lmap iterm $sinks {arrival $iterm}]]
  dict set goal $name [expr {$registers_mean - $lead - $driver_delay}]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  set outputs [list [$root getFirstOutput]]
  foreach buffer $buffers {
    set output [$buffer getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend outputs $output
    }
  }
  dict set taps $name [tap_entries $outputs $pin_x $pin_y $dbu]
}

# buffers beside the pins, placed by the detailed placement that follows
set driver_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set drivers [dict create]
set feed_input [dict create]
set index 0
dict for {name net_name} $::sram_clock_nets {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver [odb::dbInst_create $block $driver_master sram_clock_driver_$index]
  $driver setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net
  [$driver findITerm A] connect [$block findNet $net_name]
  dict set drivers $name $driver
  dict set feed_input $name [$driver findITerm A]
  incr index
}

# the latest output that arrives by the goal, near the pin where one does; far taps come in only when no near
# one is early enough, and the earliest of all when none is (run 9 fed lane 3's tap SRAM from a late near
# buffer and clocked it 56.5 ps after its registers)
proc latest_by {entries goal} {
  set best {}
  set best_arrival -1e9
  set best_distance 1e9
  foreach entry $entries {
    lassign $entry time distance output
    if {$time > $goal + 5.0} {
      continue
    }
    if {$time > $best_arrival + 5.0 || (abs($time - $best_arrival) <= 5.0 && $distance < $best_distance)} {
      set best $output
      set best_arrival $time
      set best_distance $distance
    }
  }
  return $best
}

proc choose_tap {taps goal} {
  lassign $taps near all
  set best [latest_by $near $goal]
  if {$best eq {}} {
    set best [latest_by $all $goal]
  }
  if {$best eq {}} {
    set best [lindex [lsort -real -index 0 $all] 0 2]
  }
  return $best
}

proc feed {input tap} {
  if {[$input getNet] ne [$tap getNet]} {
    $input disconnect
    $input connect [$tap getNet]
    return 1
  }
  return 0
}

# up to five rounds of feeds, keeping for each SRAM the feed that came nearest the planned lead
proc settle {names} {
  upvar 1 block block registers registers lead lead goal goal taps taps feed_input feed_input
  foreach name $names {
    feed [dict get $feed_input $name] [choose_tap [dict get $taps $name] [dict get $goal $name]]
  }
  set best [dict create]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set ahead [dict create]
    foreach name $names {
      set value [lead_of $block $registers $name]
      dict set ahead $name $value
      if {![dict exists $best $name] || abs($value - $lead) < abs([lindex [dict get $best $name] 0] - $lead)} {
        dict set best $name [list $value [[dict get $feed_input $name] getNet]]
      }
      puts [format "SRAM %s %.1f ps ahead of its branch's registers" $name $value]
    }
    set changed 0
    dict for {name value} $ahead {
      if {abs($value - $lead) > 10.0} {
        dict set goal $name [expr {[dict get $goal $name] + $value - $lead}]
        incr changed [feed [dict get $feed_input $name] [choose_tap [dict get $taps $name] [dict get $goal $name]]]
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set changed 0
  dict for {name entry} $best {
    set input [dict get $feed_input $name]
    if {[$input getNet] ne [lindex $entry 1]} {
      $input disconnect
      $input connect [lindex $entry 1]
      incr changed
    }
  }
  if {$changed} {
    estimate_parasitics -placement
  }
}

# the taps lie a tree level apart, so the driver's strength trims what is left: a weaker driver for an SRAM
# that leads by more than planned, a stronger one for one that leads by less
set strengths {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
regexp {_ASAP7.*$} $::env(CTS_BUF_LIST) flavor
proc trim {names} {
  upvar 1 block block registers registers lead lead drivers drivers strengths strengths flavor flavor
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach name $names {
      set value [lead_of $block $registers $name]
      set driver [dict get $drivers $name]
      regexp {^(BUFx[0-9]+f?)_} [[$driver getMaster] getName] -> strength
      set step [lsearch $strengths $strength]
      if {$value > $lead + 10.0 && $step > 0} {
        incr step -1
      } elseif {$value < $lead - 10.0 && $step < [llength $strengths] - 1} {
        incr step
      } else {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $strengths $step]$flavor]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

settle [dict keys $::sram_clock_nets]
trim [dict keys $::sram_clock_nets]

# clock gate copies
# an SRAM still off by more than 10 ps has no output in its branch that arrives early enough, since even the
# gate's own output drives the whole branch; such an SRAM gets a copy of its gate beside the pin, with the
# same enable and test enable, fed from the tree above the gate and ahead by the copy's own delay
set copies {}
foreach name [dict keys $::sram_clock_nets] {
  if {abs([lead_of $block $registers $name] - $lead) > 10.0 && [regexp {^ICG} [[[dict get $gates $name] getMaster] getName]]} {
    lappend copies $name
  }
}
if {[llength $copies] > 0} {
  set root [[[lindex [dict values $gates] 0] findITerm CLK] getNet]
  while {[$root getFirstOutput] ne "NULL" && [regexp {^BUF} [[[[$root getFirstOutput] getInst] getMaster] getName]]} {
    set root [[[[$root getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffers {}
  set sinks {}
  subtree $root buffers sinks
  set parent_outputs {}
  foreach buffer $buffers {
    set output [$buffer getFirstOutput]
    if {[regexp {^BUF} [[$buffer getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend parent_outputs $output
    }
  }
}
set index 0
foreach name $copies {
  set gate [dict get $gates $name]
  set driver [dict get $drivers $name]
  set copy [odb::dbInst_create $block [$gate getMaster] sram_clock_gate_$index]
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block sram_gated_clock_$index]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver swapMaster $driver_master
  dict set feed_input $name [$copy findITerm CLK]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  dict set taps $name [tap_entries $parent_outputs $pin_x $pin_y $dbu]
  dict set goal $name [expr {[dict get $goal $name] - $driver_delay}]
  incr index
}
puts "SRAM clock gates copied: [llength $copies]"
if {[llength $copies] > 0} {
  settle $copies
  trim $copies
}
foreach name [dict keys $::sram_clock_nets] {
  set driver [dict get $drivers $name]
  set source [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  puts [format "SRAM %s %.1f ps ahead of its branch's registers, fed by %s from %s" $name [lead_of $block $registers $name] \
    [[$driver getMaster] getName] [[$source getMaster] getName]]
}

# csr_clk balanced to clk
# buffers at the csr_clk port until its registers' mean arrival is within half a buffer of clk's
proc clock_mean {clock} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [mean $values]
}
set port [$block findBTerm csr_clk]
set port_rect [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_rect xMin] + [$port_rect xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_rect yMin] / $dbu - 3.0}]
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set step 25.0
set count 0
for {set round 0} {$round < 8} {incr round} {
  set gap [expr {[clock_mean clk] - [clock_mean csr_clk]}]
  puts [format "csr_clk behind clk by %.1f ps after %d buffers" $gap $count]
  if {$gap < $step / 2} {
    break
  }
  if {$round > 0} {
    set step [expr {max(10.0, ($last_gap - $gap) / $added)}]
  }
  set added [expr {max(1, int(($gap - $step / 2) / $step))}]
  for {set index 0} {$index < $added} {incr index} {
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $balance_master csr_clk_balance_$count]
    $buffer setLocation [expr {int($port_x * $dbu)}] [expr {int(($port_y - 1.0 * $count) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block csr_clk_balanced_$count]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $port_net
    incr count
  }
  set last_gap $gap
  estimate_parasitics -placement
}

# clock pins over the slew limit
# routing slows a clock edge beyond the estimate here, so the limit is 50 ps at SS against sign-off's 60 ps at
# TT (u_seq.pack read 75.4 ps here and 66.3 ps at TT once routed)
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
estimate_parasitics -placement
repair_clock_pin_slew 50.0
estimate_parasitics -placement

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
restore_port_buffers tree_port_buffer
detailed_placement
global_connect
