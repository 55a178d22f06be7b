# Constraints of the implementation flow: the functional mode's, with scan_en left free.
# Held at 0 by case analysis, scan_en would get no buffer tree and the shift paths into the scan inputs no
# hold repair. Sign-off judges the functional and shift modes with their own constraints, not with this file.
source [file join $::env(PROJECT_ROOT) constraints srsce_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, and the shift mode's clocks have a 5 ns period, so the flow
# times it over five clk periods (4.52 ns) or two csr_clk periods (3.62 ns), both less than the shift mode
# allows; the hold checks stay on the launching edge
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup -end 2 -from [get_ports scan_en] -to [get_clocks csr_clk]
set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks csr_clk]
