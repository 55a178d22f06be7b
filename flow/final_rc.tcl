# the platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# The technology LEF gives the cut layers no resistance, so the extraction would count every via as a short;
# sign-off counts them. Each cut layer takes the resistance of one cut from the platform's RC file, whose
# figures are in kilohms; V9, which the file leaves out and only the grid uses, takes V8's figure. The
# database keeps them, so that the ECO round times on the same parasitics as sign-off.
set handle [open $::env(SET_RC_TCL)]
set text [read $handle]
close $handle
set cuts [dict create]
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  dict set cuts $layer [expr {$kilohms * 1000.0}]
}
if {[dict size $cuts] != 8} {
  error "final_rc: [dict size $cuts] via resistances read from $::env(SET_RC_TCL), 8 expected (V1 to V8)"
}
dict set cuts V9 [dict get $cuts V8]
dict for {layer ohms} $cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "final_rc: no cut layer $layer in the technology"
  }
  $tech_layer setResistance $ohms
}
puts "final_rc: cut resistance (ohms) [dict get $cuts V1] at V1 to [dict get $cuts V9] at V9"
