include = "signoff/srsce.limits.toml"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/srsce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/srsce/$variant/6_final.odb"
gds = "build/flow/results/asap7/srsce/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/srsce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srsce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the eight chains after synthesis"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[0]", "m_axis_tuser[14]", "m_axis_tuser[15]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "a beat starts at an even subcarrier, the first antenna of a group is a multiple of 4 below 16, and a response is OKAY or SLVERR, so these bits are always 0"
