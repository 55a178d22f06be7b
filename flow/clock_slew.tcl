# Register clock pins over the clock slew limit.
# Sign-off holds register clock pins to 60 ps of slew at the typical corner. A leaf of the tree can reach a
# few registers far from the rest of its loads, whose pins then see a slow edge (68 ps at TT, 77 at SS, on two
# COEF read data registers after run 9's tree). Each leaf net with pins over the limit gets a buffer at their
# centroid, one for each group of them within 15 um, which takes those pins over. The limit here is at SS,
# where those registers' slew was 1.12 times that at TT, so 60 ps at SS keeps a margin below 60 ps at TT.
proc repair_clock_pin_slew {{limit_ps 60.0} {buffer_cell BUFx6f_ASAP7_75t_L}} {
  set by_net [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $limit_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend by_net $net $pin
      puts [format "clock pin %s: %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set index 0
  dict for {net pins} $by_net {
    # pins of one net within 15 um of a cluster's first pin share a buffer
    set clusters {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set placed 0
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [lindex $clusters $k] first_x first_y members
        if {(abs($x - $first_x) + abs($y - $first_y)) / $dbu < 15.0} {
          lset clusters $k [list $first_x $first_y [concat $members [list [list $x $y $pin]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y [list [list $x $y $pin]]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set sum_x 0.0
      set sum_y 0.0
      set loads {}
      foreach member $members {
        lassign $member x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads $pin
      }
      set count [llength $members]
      set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins $loads -location $location \
        -buffer_name clock_slew_buffer_$index -net_name clock_slew_net_$index
      incr index
    }
  }
  puts "clock slew buffers inserted: $index"
  return $index
}
