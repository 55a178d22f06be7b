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

# bump feed points of the static drop analysis, written by make bumps (flow/bumps.tcl) on the floorplan:
# bumps 50 um apart on each rail, VDD and VSS offset by 25 um, each a 16 um pad over a pair of M9 straps
[power]
sources.VDD = [["M9", 32.212, 36.000], ["M9", 32.212, 42.000], ["M9", 32.212, 48.000], ["M9", 32.212, 86.000], ["M9", 32.212, 92.000], ["M9", 32.212, 98.000], ["M9", 32.212, 136.000], ["M9", 32.212, 142.000], ["M9", 32.212, 148.000], ["M9", 40.212, 36.000], ["M9", 40.212, 42.000], ["M9", 40.212, 48.000], ["M9", 40.212, 86.000], ["M9", 40.212, 92.000], ["M9", 40.212, 98.000], ["M9", 40.212, 136.000], ["M9", 40.212, 142.000], ["M9", 40.212, 148.000], ["M9", 82.212, 36.000], ["M9", 82.212, 42.000], ["M9", 82.212, 48.000], ["M9", 82.212, 86.000], ["M9", 82.212, 92.000], ["M9", 82.212, 98.000], ["M9", 82.212, 136.000], ["M9", 82.212, 142.000], ["M9", 82.212, 148.000], ["M9", 90.212, 36.000], ["M9", 90.212, 42.000], ["M9", 90.212, 48.000], ["M9", 90.212, 86.000], ["M9", 90.212, 92.000], ["M9", 90.212, 98.000], ["M9", 90.212, 136.000], ["M9", 90.212, 142.000], ["M9", 90.212, 148.000], ["M9", 132.212, 36.000], ["M9", 132.212, 42.000], ["M9", 132.212, 48.000], ["M9", 132.212, 86.000], ["M9", 132.212, 92.000], ["M9", 132.212, 98.000], ["M9", 132.212, 136.000], ["M9", 132.212, 142.000], ["M9", 132.212, 148.000], ["M9", 140.212, 36.000], ["M9", 140.212, 42.000], ["M9", 140.212, 48.000], ["M9", 140.212, 86.000], ["M9", 140.212, 92.000], ["M9", 140.212, 98.000], ["M9", 140.212, 136.000], ["M9", 140.212, 142.000], ["M9", 140.212, 148.000], ["M9", 182.212, 36.000], ["M9", 182.212, 42.000], ["M9", 182.212, 48.000], ["M9", 182.212, 86.000], ["M9", 182.212, 92.000], ["M9", 182.212, 98.000], ["M9", 182.212, 136.000], ["M9", 182.212, 142.000], ["M9", 182.212, 148.000], ["M9", 190.212, 36.000], ["M9", 190.212, 42.000], ["M9", 190.212, 48.000], ["M9", 190.212, 86.000], ["M9", 190.212, 92.000], ["M9", 190.212, 98.000], ["M9", 190.212, 136.000], ["M9", 190.212, 142.000], ["M9", 190.212, 148.000], ["M9", 232.212, 36.000], ["M9", 232.212, 42.000], ["M9", 232.212, 48.000], ["M9", 232.212, 86.000], ["M9", 232.212, 92.000], ["M9", 232.212, 98.000], ["M9", 232.212, 136.000], ["M9", 232.212, 142.000], ["M9", 232.212, 148.000], ["M9", 240.212, 36.000], ["M9", 240.212, 42.000], ["M9", 240.212, 48.000], ["M9", 240.212, 86.000], ["M9", 240.212, 92.000], ["M9", 240.212, 98.000], ["M9", 240.212, 136.000], ["M9", 240.212, 142.000], ["M9", 240.212, 148.000], ["M9", 282.212, 36.000], ["M9", 282.212, 42.000], ["M9", 282.212, 48.000], ["M9", 282.212, 86.000], ["M9", 282.212, 92.000], ["M9", 282.212, 98.000], ["M9", 282.212, 136.000], ["M9", 282.212, 142.000], ["M9", 282.212, 148.000], ["M9", 290.212, 36.000], ["M9", 290.212, 42.000], ["M9", 290.212, 48.000], ["M9", 290.212, 86.000], ["M9", 290.212, 92.000], ["M9", 290.212, 98.000], ["M9", 290.212, 136.000], ["M9", 290.212, 142.000], ["M9", 290.212, 148.000], ["M9", 332.212, 36.000], ["M9", 332.212, 42.000], ["M9", 332.212, 48.000], ["M9", 332.212, 86.000], ["M9", 332.212, 92.000], ["M9", 332.212, 98.000], ["M9", 332.212, 136.000], ["M9", 332.212, 142.000], ["M9", 332.212, 148.000], ["M9", 340.212, 36.000], ["M9", 340.212, 42.000], ["M9", 340.212, 48.000], ["M9", 340.212, 86.000], ["M9", 340.212, 92.000], ["M9", 340.212, 98.000], ["M9", 340.212, 136.000], ["M9", 340.212, 142.000], ["M9", 340.212, 148.000]]
sources.VSS = [["M9", 7.212, 11.000], ["M9", 7.212, 17.000], ["M9", 7.212, 23.000], ["M9", 7.212, 61.000], ["M9", 7.212, 67.000], ["M9", 7.212, 73.000], ["M9", 7.212, 111.000], ["M9", 7.212, 117.000], ["M9", 7.212, 123.000], ["M9", 15.212, 11.000], ["M9", 15.212, 17.000], ["M9", 15.212, 23.000], ["M9", 15.212, 61.000], ["M9", 15.212, 67.000], ["M9", 15.212, 73.000], ["M9", 15.212, 111.000], ["M9", 15.212, 117.000], ["M9", 15.212, 123.000], ["M9", 57.212, 11.000], ["M9", 57.212, 17.000], ["M9", 57.212, 23.000], ["M9", 57.212, 61.000], ["M9", 57.212, 67.000], ["M9", 57.212, 73.000], ["M9", 57.212, 111.000], ["M9", 57.212, 117.000], ["M9", 57.212, 123.000], ["M9", 65.212, 11.000], ["M9", 65.212, 17.000], ["M9", 65.212, 23.000], ["M9", 65.212, 61.000], ["M9", 65.212, 67.000], ["M9", 65.212, 73.000], ["M9", 65.212, 111.000], ["M9", 65.212, 117.000], ["M9", 65.212, 123.000], ["M9", 107.212, 11.000], ["M9", 107.212, 17.000], ["M9", 107.212, 23.000], ["M9", 107.212, 61.000], ["M9", 107.212, 67.000], ["M9", 107.212, 73.000], ["M9", 107.212, 111.000], ["M9", 107.212, 117.000], ["M9", 107.212, 123.000], ["M9", 115.212, 11.000], ["M9", 115.212, 17.000], ["M9", 115.212, 23.000], ["M9", 115.212, 61.000], ["M9", 115.212, 67.000], ["M9", 115.212, 73.000], ["M9", 115.212, 111.000], ["M9", 115.212, 117.000], ["M9", 115.212, 123.000], ["M9", 157.212, 11.000], ["M9", 157.212, 17.000], ["M9", 157.212, 23.000], ["M9", 157.212, 61.000], ["M9", 157.212, 67.000], ["M9", 157.212, 73.000], ["M9", 157.212, 111.000], ["M9", 157.212, 117.000], ["M9", 157.212, 123.000], ["M9", 165.212, 11.000], ["M9", 165.212, 17.000], ["M9", 165.212, 23.000], ["M9", 165.212, 61.000], ["M9", 165.212, 67.000], ["M9", 165.212, 73.000], ["M9", 165.212, 111.000], ["M9", 165.212, 117.000], ["M9", 165.212, 123.000], ["M9", 207.212, 11.000], ["M9", 207.212, 17.000], ["M9", 207.212, 23.000], ["M9", 207.212, 61.000], ["M9", 207.212, 67.000], ["M9", 207.212, 73.000], ["M9", 207.212, 111.000], ["M9", 207.212, 117.000], ["M9", 207.212, 123.000], ["M9", 215.212, 11.000], ["M9", 215.212, 17.000], ["M9", 215.212, 23.000], ["M9", 215.212, 61.000], ["M9", 215.212, 67.000], ["M9", 215.212, 73.000], ["M9", 215.212, 111.000], ["M9", 215.212, 117.000], ["M9", 215.212, 123.000], ["M9", 257.212, 11.000], ["M9", 257.212, 17.000], ["M9", 257.212, 23.000], ["M9", 257.212, 61.000], ["M9", 257.212, 67.000], ["M9", 257.212, 73.000], ["M9", 257.212, 111.000], ["M9", 257.212, 117.000], ["M9", 257.212, 123.000], ["M9", 265.212, 11.000], ["M9", 265.212, 17.000], ["M9", 265.212, 23.000], ["M9", 265.212, 61.000], ["M9", 265.212, 67.000], ["M9", 265.212, 73.000], ["M9", 265.212, 111.000], ["M9", 265.212, 117.000], ["M9", 265.212, 123.000], ["M9", 307.212, 11.000], ["M9", 307.212, 17.000], ["M9", 307.212, 23.000], ["M9", 307.212, 61.000], ["M9", 307.212, 67.000], ["M9", 307.212, 73.000], ["M9", 307.212, 111.000], ["M9", 307.212, 117.000], ["M9", 307.212, 123.000], ["M9", 315.212, 11.000], ["M9", 315.212, 17.000], ["M9", 315.212, 23.000], ["M9", 315.212, 61.000], ["M9", 315.212, 67.000], ["M9", 315.212, 73.000], ["M9", 315.212, 111.000], ["M9", 315.212, 117.000], ["M9", 315.212, 123.000]]
