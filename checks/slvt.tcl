set input [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : "build/flow/results/asap7/srsce/base/1_2_yosys.v"}]
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32}]

if {![file exists $input]} {
  puts "SLVT FAIL: no netlist or database $input"
  exit 1
}

# a database as it stands, or a netlist linked against the kit's cells
if {[string match *.odb $input]} {
  read_db $input
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $input
  link_design srsce
}

# standard cells with a signal pin, so that macros, taps, fillers and decaps are not counted
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "SLVT FAIL: no standard cells in $input"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %d of %d standard cells are SLVT, %.2f%% against a limit of %s%%, in %s" \
  $verdict $slvt $cells $share $limit $input]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
