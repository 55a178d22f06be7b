set results build/flow/results/asap7/srsce/base
set database ""
foreach stage {6_final 5_route 4_cts} {
  if {$database eq "" && [file exists $results/$stage.odb]} {
    set database $results/$stage.odb
  }
}
if {[info exists ::env(CLOCKS_DATABASE)]} {
  set database $::env(CLOCKS_DATABASE)
}
set corner [expr {[info exists ::env(CLOCKS_CORNER)] ? $::env(CLOCKS_CORNER) : "slow"}]

proc fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

if {$database eq "" || ![file exists $database]} {
  fail "no database after the clock tree in $results"
}
set corner_tag [dict get {slow SS fast FF} $corner]

# one corner a session, so that no latency mixes corners
read_db $database
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $library/asap7sc7p5t_[string map [list % ${flavour}_${corner_tag}_nldm] $group]
  }
}
read_liberty $library/fakeram_256x128.lib

set sdc [file rootname $database].sdc
if {![file exists $sdc]} {
  set sdc constraints/srsce_func.sdc
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set spef [file rootname $database].spef
if {[info exists ::env(CLOCKS_SPEF)]} {
  set spef $::env(CLOCKS_SPEF)
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# the clock gate, or the port, that a clock pin's net is fed from through buffers and inverters
set branch_of_net [dict create]
proc branch {net} {
  global branch_of_net
  if {[dict exists $branch_of_net [$net getName]]} {
    return [dict get $branch_of_net [$net getName]]
  }
  set result "none"
  foreach bterm [$net getBTerms] {
    set result [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [branch [$input getNet]]
        }
      }
    }
  }
  dict set branch_of_net [$net getName] $result
  return $result
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

set rows {}
proc row {group clock pins} {
  global rows
  if {[llength $pins] == 0} {
    return
  }
  set values [lsort -real [arrivals $pins]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  lappend rows [list $group $clock [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

# register and SRAM clock pins of each clock, by branch
set register_pins [dict create]
set clock_of_inst [dict create]
foreach clock {clk csr_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in $sdc"
  }
  set groups [dict create]
  set sinks_on_net [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    dict incr sinks_on_net [$net getName]
    dict set register_pins [get_full_name $cell] $pin
    dict set clock_of_inst [get_full_name $cell] $clock
    set kind [expr {[[$inst getMaster] isBlock] ? "SRAMs" : "registers"}]
    set gate [string map {\\ {}} [branch $net]]
    set label [expr {$gate eq $clock ? "$kind, ungated" : "$kind behind $gate"}]
    dict lappend groups $label $pin
  }
  if {[dict size $groups] == 0} {
    fail "no register on $clock"
  }

  # a leaf net with thousands of sinks means that the tree is not built
  set widest [lindex [lsort -integer -decreasing [dict values $sinks_on_net]] 0]
  if {$widest > 200} {
    fail "a net of $clock drives $widest register clock pins, so $database has no clock tree"
  }
  set all {}
  foreach label [lsort [dict keys $groups]] {
    lappend all {*}[dict get $groups $label]
  }
  row "all registers and SRAMs" $clock $all
  foreach label [lsort [dict keys $groups]] {
    row $label $clock [dict get $groups $label]
  }
}

# first and last registers of each interface: those that capture its inputs and launch its outputs
proc port_rows {interface inputs outputs} {
  global register_pins clock_of_inst
  foreach {role pins} [list capture [expr {[llength $inputs] ? [get_fanout -from $inputs -flat -endpoints_only] : {}}] \
                            launch [expr {[llength $outputs] ? [get_fanin -to $outputs -flat -startpoints_only] : {}}]] {
    set by_clock [dict create]
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_pins $name]} {
        dict set by_clock [dict get $clock_of_inst $name] $name [dict get $register_pins $name]
      }
    }
    dict for {clock members} $by_clock {
      row "$interface, $role" $clock [dict values $members]
    }
  }
}

port_rows "input stream" [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}] [get_ports s_axis_tready]
port_rows "output stream" [get_ports m_axis_tready] [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
port_rows "AXI4-Lite" [get_ports s_axil_* -filter "direction == input"] [get_ports s_axil_* -filter "direction == output"]
port_rows "resets" [get_ports {rst_n csr_rst_n}] {}

# table
puts ""
puts "clock arrival at register clock pins, late rising edge, $corner corner ($corner_tag), $database, parasitics from $parasitics"
puts [format "%-52s %-8s %6s %9s %9s %9s %9s" group clock pins "min ps" "mean ps" "max ps" "skew ps"]
foreach row $rows {
  lassign $row group clock count low mean high spread
  puts [format "%-52s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $group $clock $count $low $mean $high $spread]
}

set means [dict create]
foreach row $rows {
  if {[lindex $row 0] eq "all registers and SRAMs"} {
    dict set means [lindex $row 1] [lindex $row 4]
    dict set skews [lindex $row 1] [lindex $row 6]
  }
}
puts ""
puts [format "CLOCKS PASS: %s corner, clk insertion %.1f ps mean, skew %.1f ps; csr_clk insertion %.1f ps mean, skew %.1f ps" \
  $corner [dict get $means clk] [dict get $skews clk] [dict get $means csr_clk] [dict get $skews csr_clk]]
exit 0
