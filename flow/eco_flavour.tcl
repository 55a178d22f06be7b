source $::env(SCRIPTS_DIR)/load.tcl
# The session is opened as sign-off opens one, parasitics first, then the functional constraints. Only threshold
# voltage flavours change, which share footprint and pins, so every wire stays as routed.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc [file join $::env(PROJECT_ROOT) constraints srsce_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_results

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# slew within 300 ps, where sign-off's limit is the Liberty's 320 ps: run 14's extraction here and sign-off's
# read one net's slew a few picoseconds apart
source $::env(FLOW_SCRIPTS)/hold_swap.tcl
set_max_transition 300 [current_design]
repair_slew_by_flavour $::env(REPORTS_DIR)/6_eco_slew.rpt

# hold to 5 ps by slower flavours, each kept while 20 ps of setup stays through the cell
repair_hold_by_flavour 5.0 20.0

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
orfs_write_db $eco_results/6_1_fill.odb
