source [file join [file dirname [info script]] .. .. constraints srsce_func.sdc]

# names a register that the design does not have, which the placement check must refuse
set_false_path -to [get_pins {u_missing_register/D}]
