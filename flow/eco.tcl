source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_results

# parasitics of the final report's extraction at both corners
# extracting in this session would drop the router's patches from the database that the round writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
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
# 44 nets left open). A buffer sends the round to the router, which loads the whole block (41 GB on 8
# threads) and stopped in all three attempts on run 11 with DRT-1231 on the scan-enable pin of
# lanes[1].u_lane/read_word[38], a net that no attempt had touched, so the round adds no slew or hold
# buffer, and what flavours leave is reported as open.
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
# a cell placed beside a routed pin can take away that pin's access points, and the router then stops with
# DRT-1231 on a net that was not touched (run 11: the SE pin of a register beside the round's hold buffer), so
# the nets of every cell within 2 um of a changed cell are rerouted too
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set cells $changed
foreach inst $changed {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $margin}]
  set x_max [expr {[$box xMax] + $margin}]
  set y_min [expr {[$box yMin] - $margin}]
  set y_max [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $x_min && [$other_box xMin] <= $x_max && [$other_box yMax] >= $y_min &&
        [$other_box yMin] <= $y_max && ![[$other getMaster] isBlock]} {
      lappend cells $other
    }
  }
}
set touched [dict create]
foreach inst $cells {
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
puts "ECO cells changed: [llength $changed], nets rerouted: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# the router loads the whole block even for a few nets, so it runs only where the round changed a net
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $eco_results/6_1_fill.odb
