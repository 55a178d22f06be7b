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
