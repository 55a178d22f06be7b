# a buffer at every switching port that meets logic directly, for ports whose buffer a netlist edit or a
# repair took away
# An output port gets a buffer of its own beside the pin, so that logic on the same net keeps its driver. A
# buffer spliced in at the driver would carry that logic too: after the tree, one such buffer drove a scan
# output and a butterfly input at 275 ps of slew and cost that path 38 ps of setup.
proc restore_port_buffers {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set core [$block getCoreArea]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set tied 0
    set direct 0
    foreach iterm $iterms {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^TIE} $cell]} {
        set tied 1
      }
      if {![regexp {^BUF} $cell]} {
        set direct 1
      }
    }
    if {$tied} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[llength $iterms] > 1 || $direct} {
        lappend outputs $bterm
      }
    } elseif {$direct} {
      lappend inputs $bterm
    }
  }

  # input ports, buffered ahead of all their loads
  set count 0
  foreach bterm $inputs {
    set sta_net [get_nets -quiet [[$bterm getNet] getName]]
    if {[llength $sta_net] != 1} {
      error "no timing net for port [$bterm getName]"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $sta_net \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }

  # output ports, each with a buffer of its own at the pin
  foreach bterm $outputs {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${prefix}_net_$count]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr count
  }
  global_connect
  utl::info FLW 940 "ports given a buffer: $count"
  return $count
}
