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

# Sign-off chooses the input budgets' reference register at each corner alone, while the flow's sessions hold
# both corners and choose one register for both. In runs 11 and 13 (one base layout) the global route's repair left s_axis_tvalid into
# u_axis_in.incoming at +10 ps, the routed layout read -16.9 ps in the flow's own timing (run 13) and sign-off
# at FF at least 10.6 ps less. The flow therefore repairs input hold against inputs that change 40 ps before
# the reference edge, while the reference registers and the maximum delays stay as the mode sets them.
set input_hold_margin 40
set_input_delay {*}$clk_outside -min -$input_hold_margin $s_axis_inputs
set_input_delay {*}$clk_outside -min -$input_hold_margin [get_ports m_axis_tready]
set_input_delay {*}$csr_clk_outside -min -$input_hold_margin $s_axil_inputs
set_input_delay {*}$csr_clk_outside -min -$input_hold_margin [get_ports {rst_n csr_rst_n}]
set_input_delay {*}$clk_outside -min -$input_hold_margin $clk_scan_inputs
set_input_delay {*}$csr_clk_outside -min -$input_hold_margin [get_ports {scan_in[7]}]
