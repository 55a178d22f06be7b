source $::env(SCRIPTS_DIR)/load.tcl
# The session is opened as sign-off opens one: parasitics first, then the project's constraints. The
# constraints choose each clock's reference register, the one nearest the mean clock arrival, when they are
# read, and the database's copy of them holds the choice of the clock tree's stage, made on the placement's
# estimates; with that copy run 11's port paths read 3.5 ps better here than at sign-off.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
# parasitics of the final report's extraction, which counts via resistance as sign-off does, at both corners;
# extracting in this session would drop the router's patches from the database that the round writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SCRIPTS)/flow.sdc
source_env_var_if_exists LAYER_PARASITICS_FILE
if {![env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
# the cells that every other stage may choose from
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_results

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# placement before the round
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# slew and hold by flavours, which need no new wire
# These run before the incremental global route is opened, since the global router drops the wires of every
# net on a cell that changes master inside it, and the detailed router would then have to take them (run 11:
# 44 nets left open).
remove_fillers
source $::env(FLOW_SCRIPTS)/hold_swap.tcl
repair_slew_by_flavour $::env(REPORTS_DIR)/6_eco_slew.rpt
repair_hold_by_flavour 5.0 20.0
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

# repairs that add cells
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/clock_slew.tcl
repair_clock_pin_slew

# ports that the repairs of placement left without a buffer
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
restore_port_buffers eco_port_buffer
repair_timing -setup -verbose -repair_tns 100 -setup_margin 0
# what flavours leave of hold is mended by buffers, to 10 ps over this session's timing: a chip's flat timing
# has read hold inside such a block 4 to 6 ps worse than the block alone, and the rest covers what this
# session and sign-off still read apart (make eco-gap)
repair_timing -hold -verbose -hold_margin 10
# cells that the repairs left as they were, or only swapped for another flavour, are locked, so that only
# new and resized cells move
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {_ASAP7_75t} stem
  return $stem
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [footprint [lindex [dict get $before $name] 2]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO cells locked through the detailed placement: [llength $locked]"

# the router keeps the wiring of nets whose pins stayed, so the wires of every net on a new, moved or
# resized cell are taken off first; a cell that only changed flavour kept its pins
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] now_x now_y
    if {$x == $now_x && $y == $now_y && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
      continue
    }
  }
  lappend changed $inst
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# a net that lost its wire in the round goes to the router too
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    dict set touched [$net getName] $net
  }
}
puts "ECO cells changed: [llength $changed], nets changed: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# On run 11's routed database the router, rerouting only the changed nets, stopped with DRT-1231 (a pin
# without an access point) on pins that no round touched, in six attempts: on the scan-enable pin of
# lanes[1].u_lane/read_word[38] at 30 to 40% of the first pass, and, once that pin's net was rerouted too, on
# another pin in the third pass, where the router rips up every net of a tile with a violation (the D pin of
# lanes[0].u_lane/inputs[3][27], the scan-enable pin of lanes[0].u_lane/line[25][0]). Each attempt cost 10 to
# 45 minutes at the memory of a full route. Once the router has to run, every signal net therefore loses its
# wire and the block is routed again from the global route's guides, which the database keeps, as the full
# route did without that stop.
if {[dict size $touched] > 0} {
  set rerouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO nets rerouted: $rerouted"
}
# The router runs only where the round changed a net. Should it still stop with DRT-1231, that pin's net loses
# its wire and the router runs again, up to four times.
proc pin_net {block pin} {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}
proc eco_detailed_route_once {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
proc eco_detailed_route {block} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log [file join $::env(LOG_DIR) 6_eco_route_$attempt.log]
    if {![catch {tee -file $log eco_detailed_route_once} error]} {
      puts "ECO detailed route done in attempt $attempt"
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![string match *DRT-1231* $error] || [llength $pins] == 0} {
      error "ECO detailed route stopped in attempt $attempt: $error"
    }
    foreach {line pin} $pins {
      set net [pin_net $block $pin]
      if {$net eq "NULL"} {
        error "ECO detailed route: no net for pin $pin"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO attempt $attempt: DRT-1231 on $pin, wire of [$net getName] taken off"
    }
  }
  error "ECO detailed route stopped with DRT-1231 in four attempts"
}
if {[dict size $touched] > 0} {
  eco_detailed_route $block
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $eco_results/6_1_fill.odb
