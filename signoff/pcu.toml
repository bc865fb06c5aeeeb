include = ["signoff/pcu.limits.toml", "signoff/pcu.common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "flow"
stage = "6_final"

[files]
synth = "build/$flow/results/asap7/pcu/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/pcu/base/$stage.odb"
gds = "build/$flow/results/asap7/pcu/base/6_final.gds"
