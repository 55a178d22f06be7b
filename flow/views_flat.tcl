source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set task $::env(VIEWS_TASK)
cd $::env(VIEWS_WORK)

# cell libraries of the corner
# the kit's clock gate passes no rising edge while its enable is held at 1, as in the shift mode, because the
# condition on its falling arc disables the default arc, so the modes are timed with copies that drop it; the
# models' figures are taken with the libraries as the model session reads them
set flow_corner $::env(CORNERS)
define_corners $flow_corner
foreach library $::env([string toupper $flow_corner]_LIB_FILES) {
  if {$task in {func shift} && ![string match *.gz $library]} {
    set file [open $library]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $::env(VIEWS_WORK)/[file tail $library]
      set file [open $library w]
      puts -nonewline $file $text
      close $file
    }
  }
  read_liberty -corner $flow_corner $library
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join [lmap item $items {json_string $item}] {, }]\]"
}

# netlist with the macros' abstracts, as the flow reads it
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $views/srsce.v
link_design srsce
set output [open $::env(VIEWS_WORK)/flat_${corner}_$task.json w]
puts $output "\{\"corner\": [json_string $corner], \"task\": [json_string $task],"
puts $output "\"libraries\": [json_list $::env([string toupper $flow_corner]_LIB_FILES)],"

set ::srams {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128"] {
  lappend ::srams [get_full_name $cell]
}
puts $output "\"srams\": [json_list $::srams],"

proc sram_on_path {path} {
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    if {[string range $name 0 [expr {[string last / $name] - 1}]] in $::srams} {
      return 1
    }
  }
  return 0
}

if {$task in {func shift}} {
  # every name in the mode's constraints matches an object
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::views_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
          incr index
        } elseif {![string match -* $word]} {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::views_COMMAND -quiet $pattern]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
      return [::views_COMMAND {*}$args]
    }]
  }
  # the parasitics come first, as sign-off reads them; the views name each clock's reference register, so the
  # order no longer changes the budgets
  read_spef $views/srsce_$corner.spef
  set ::unmatched {}
  set ::clock_tree_built 1
  # the views stand alone: this session has no procedure file, and nothing that they read may bring one
  set procedures {at_mean_arrival mean_clock_arrival}
  set loaded_before [llength [concat {*}[lmap name $procedures {info commands ::$name}]]]
  read_sdc $views/srsce_$task.sdc
  set loaded_after [llength [concat {*}[lmap name $procedures {info commands ::$name}]]]
  puts $output "\"procedures_before\": $loaded_before, \"procedures_after\": $loaded_after,"
  foreach command $queries {
    rename ::$command {}
    rename ::views_$command ::$command
  }
  report_parasitic_annotation -report_unannotated > annotation_${corner}_$task.rpt
  set file [open annotation_${corner}_$task.rpt]
  set annotation [read $file]
  close $file
  puts $output "\"annotation\": [json_string $annotation],"

  # a driver whose net has no load, such as the tree's dummy loads, needs no parasitics
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet [list $name]]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet [list $name]]}]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net]] > ([llength $pins] ? 0 : 1)} {
      lappend loaded $name
    }
  }
  puts $output "\"unannotated_loaded\": [json_list $loaded],"

  # every endpoint constrained, every register clocked
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > check_setup_${corner}_$task.rpt
  set file [open check_setup_${corner}_$task.rpt]
  set setup_report [read $file]
  close $file
  report_checks -path_delay max -unconstrained -group_path_count 10 -format end > unconstrained_${corner}_$task.rpt
  set file [open unconstrained_${corner}_$task.rpt]
  set unconstrained_report [read $file]
  close $file
  puts $output "\"unmatched\": [json_list $::unmatched],"
  puts $output "\"check_setup\": [json_string $setup_report],"
  puts $output "\"unconstrained\": [json_string $unconstrained_report],"
  foreach min_max {max min} name {setup hold} {
    set path_end [lindex [find_timing_paths -path_delay $min_max -sort_by_slack] 0]
    puts $output "\"${name}_slack_ps\": [format %.2f [expr {[$path_end slack] * 1e12}]],"
    puts $output "\"${name}_sram\": [sram_on_path [$path_end path]],"
  }
  puts $output "\"mode\": [json_string $task]\}"
  close $output
  exit
}

# the conditions of write_timing_model: no driving cell, no source latency and no derate, so that each port's
# figures can be set beside the model's arcs
# the clocks stay ideal while the constraints are read, so that no input delay takes a reference pin, whose slew
# the timer would give the input
read_sdc $::env(VIEWS_WORK)/srsce_func_model.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# the model takes its input figures with no load on the outputs, whose nets some input paths share, and a load
# is timed only once the parasitics are read after it
set_load 0 [all_outputs]
read_spef $views/srsce_$corner.spef

set clock_ports {}
set clock_entries {}
foreach clock [all_clocks] {
  set sources {}
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
  lappend clock_ports {*}$sources
  lappend clock_entries "[json_string [get_full_name $clock]]: [json_list $sources]"
}
puts $output "\"clocks\": \{[join $clock_entries {, }]\},"

# clock insertion at the registers
report_clock_latency -digits 3 > clock_latency_$corner.rpt
set file [open clock_latency_$corner.rpt]
puts $output "\"clock_latency\": [json_string [read $file]],"
close $file

# the worst path from each input edge to each clock's registers, taken apart as write_timing_model does
puts $output "\"inputs\": \["
set first 1
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach rf {rise fall} {
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max] {
      set path [$path_end path]
      set data [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
      if {[$path_end is_check] || [$path_end is_gated_clock]} {
        set clock [$path_end target_clk]
        set latency [$path_end target_clk_delay]
        if {[$path_end min_max] eq "max"} {
          set kind setup
          set value [expr {$data - $latency + [$path_end margin]}]
        } else {
          set kind hold
          set value [expr {$latency - $data + [$path_end margin]}]
        }
        set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set to [get_name $clock]
      } elseif {[$path_end is_output_delay]} {
        set kind combinational
        set value $data
        set edge [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
        set to [get_full_name [$path_end pin]]
      } else {
        set kind unknown
        set value 0
        set edge rise
        set to [get_full_name [$path_end pin]]
      }
      if {!$first} {
        puts $output ","
      }
      set first 0
      puts -nonewline $output "\{\"port\": [json_string $name], \"rf\": \"$rf\", \"kind\": \"$kind\", \"min_max\": \"[$path_end min_max]\","
      puts -nonewline $output " \"to\": [json_string $to], \"edge\": \"$edge\", \"value_ps\": [format %.4f [expr {$value * 1e12}]],"
      puts -nonewline $output " \"sram\": [sram_on_path $path]\}"
    }
  }
}
puts $output "\],"

# latest arrival of each output edge from each clock edge, as write_timing_model takes it, at the load of the
# functional constraints
set port_load 5.0
set_load $port_load [all_outputs]
read_spef $views/srsce_$corner.spef
puts $output "\"port_load_ff\": $port_load,"
sta::worst_slack_cmd max
puts $output "\"outputs\": \["
set first 1
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set sram 0
  foreach cell [get_fanin -to $port -flat -only_cells] {
    if {[get_full_name $cell] in $::srams} {
      set sram 1
      break
    }
  }
  foreach rf {rise fall} {
    set latest [dict create]
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      set key "$clock $edge"
      if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
        dict set latest $key $delay
      }
    }
    $paths finish
    dict for {key delay} $latest {
      if {!$first} {
        puts $output ","
      }
      set first 0
      lassign $key clock edge
      puts -nonewline $output "\{\"port\": [json_string $name], \"rf\": \"$rf\", \"clock\": \"$clock\", \"edge\": \"$edge\","
      puts -nonewline $output " \"delay_ps\": [format %.4f $delay], \"sram\": $sram\}"
    }
  }
}
puts $output "\]\}"
close $output
