# Hold repair on a routed database by threshold voltage alone.
# The three flavours of a cell share their footprint and pins and differ only in their implant layers, so a
# slower flavour adds delay without a new wire. Cells on a missing path are swapped from the endpoint back,
# each kept only while the setup slack through it stays above the setup margin.
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

proc output_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

proc repair_hold_by_flavour {hold_margin setup_margin} {
  # endpoints and the cells on their paths, read before any swap, since a swap invalidates the paths but
  # not the pins and instances
  set targets {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set endpoint [get_property $path endpoint]
    set endpoint_cell [get_full_name [get_cells -of_objects $endpoint]]
    set names {}
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {$name ne $endpoint_cell && [lsearch -exact $names $name] < 0} {
        lappend names $name
        set cells [linsert $cells 0 $cell]
      }
    }
    lappend targets [list $endpoint $cells]
  }

  # cells swapped from the endpoint back
  set swaps 0
  set left 0
  foreach target $targets {
    lassign $target endpoint cells
    set endpoint_name [get_full_name $endpoint]
    foreach cell $cells {
      if {[get_property $endpoint slack_min] >= $hold_margin} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      while {[set slower [slower_flavour [[$inst getMaster] getName]]] ne ""} {
        set master [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $slower]
        if {[output_setup_slack $inst] < $setup_margin} {
          $inst swapMaster $master
          break
        }
        incr swaps
        puts [format "hold: %s to %s, %s at %.1f ps" [get_full_name $cell] $slower $endpoint_name \
          [get_property $endpoint slack_min]]
        if {[get_property $endpoint slack_min] >= $hold_margin} {
          break
        }
      }
    }
    if {[get_property $endpoint slack_min] < $hold_margin} {
      incr left
      puts [format "hold: %s left at %.1f ps" $endpoint_name [get_property $endpoint slack_min]]
    }
  }
  utl::info FLW 941 "hold repaired by flavour: $swaps swaps, [llength $targets] endpoints, $left left"
  return $left
}

# Slew repair by flavour: the driver of each net with a pin over its slew limit is swapped to a faster flavour
# while any pin of the net is over the limit.
proc faster_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

proc repair_slew_by_flavour {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set drivers {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {[lsearch -exact $drivers $inst] < 0} {
            lappend drivers $inst
          }
        }
      }
    }
  }
  set swaps 0
  foreach inst $drivers {
    while {[set faster [faster_flavour [[$inst getMaster] getName]]] ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      incr swaps
      puts "slew: [$inst getName] to $faster"
    }
  }
  utl::info FLW 942 "slew repaired by flavour: $swaps swaps on [llength $drivers] drivers"
  return $swaps
}
