include = ["signoff/pcu.limits.toml", "signoff/pcu.common.toml"]
design = "design.json"
patience = 3

[vars]
flow = "flow"
recovered = "recovered"

[files]
synth = "build/$flow/results/asap7/pcu/base/1_2_yosys.v"
odb = "build/$recovered/results/asap7/pcu/base/6_final.odb"
gds = "build/$recovered/results/asap7/pcu/base/6_final.gds"

# LEAKAGE RECOVERY
# Only cell flavours change, so placement, the clock tree and every wire stay as routed.
[frozen]
start = "build/$flow/results/asap7/pcu/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "leakage recovery swaps cells to a slower flavour of the same size on the closed, routed database"

# GOALS
# The recovery gives no timing back. The worst setup and hold slack over both modes and every
# corner stay at least run V1's closed figures (sign-off V1C).
[[goal]]
figure = "setup_slack_ns"
min = 0.016833

[[goal]]
figure = "hold_slack_ns"
min = 0.003013
