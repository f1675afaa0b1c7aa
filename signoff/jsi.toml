# ------------------------------------------------------------------
# jsi.toml  Sign-off configuration of the jsi block
# ------------------------------------------------------------------

include = ["signoff/jsi.limits.toml", "signoff/jsi_coverage.toml", "signoff/jsi_common.toml"]

# Trial layouts are judged from their own folder with -D results=PATH
[vars]
results = "build/flow/results/asap7/jsi/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"
