# Slack of every timing endpoint of a routed database at one corner, as the ECO round reads it (GAP_VIEW=round)
# or as sign-off reads one mode (GAP_VIEW=func or shift), for the comparison that sets the round's hold margin
# (make eco-gap, flow/eco_gap.py). Writes one line for each endpoint: name, hold slack, setup slack (ps).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set view $::env(GAP_VIEW)
set corner $::env(CORNERS)
if {$view ni {round func shift} || [llength $corner] != 1} {
  error "eco_gap: GAP_VIEW is round, func or shift and CORNERS one corner, not '$view' and '$corner'"
}
file mkdir $::env(GAP_WORK)

# cell libraries of the corner; sign-off times the modes with a copy of the clock gate's library whose falling
# arc has no condition, since the condition disables the default arc while the enable is held at 1
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {$view ne "round" && ![string match *.gz $library]} {
    set file [open $library]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $::env(GAP_WORK)/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty -corner $corner $library
}
read_db $::env(GAP_DATABASE)

# sign-off's parasitics name a flat net with a bar for a divider
proc read_parasitics {corner} {
  set spef $::env(GAP_SPEF)
  if {![file exists $spef]} {
    error "eco_gap: no parasitics $spef"
  }
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# parasitics first, then the constraints, which choose each clock's reference register when they are read
read_parasitics $corner
set ::clock_tree_built 1
if {$view eq "round"} {
  # as flow/eco.tcl opens its session
  read_sdc $::env(FLOW_SCRIPTS)/flow.sdc
  source_env_var_if_exists LAYER_PARASITICS_FILE
  if {![env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
} else {
  # as sign-off's timing opens a mode: the committed constraints, every real clock propagated, recovery,
  # removal and clock-gating checks on, and the parasitics read again after the loads
  cd $::env(PROJECT_ROOT)
  source constraints/srsce_$view.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics $corner
}

report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  error "eco_gap: no timing endpoint"
}
set output [open $::env(GAP_OUT) w]
foreach pin $endpoints {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  puts $output "[get_full_name $pin] $hold $setup"
}
close $output
puts "eco_gap: [llength $endpoints] endpoints of the $view view at $corner written to $::env(GAP_OUT)"
