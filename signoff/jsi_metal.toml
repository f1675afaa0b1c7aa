# ------------------------------------------------------------------
# jsi_metal.toml  Sign-off of a metal-only change of jsi
# ------------------------------------------------------------------

include = ["signoff/jsi.limits.toml", "signoff/jsi_coverage.toml", "signoff/jsi_common.toml"]

# The signed-off base and the variant that the change writes beside it. A
# change on a trial block is judged with -D base=PATH -D metal=PATH.
[vars]
base  = "build/flow/results/asap7/jsi/base"
metal = "build/flow/results/asap7/jsi/metal"

# The change keeps the function, so the base's synthesized netlist stays
# the reference of equivalence
[files]
synth = "$base/1_2_yosys.v"
odb   = "$metal/6_final.odb"
gds   = "$metal/6_final.gds"

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

[frozen]
start  = "$base/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every cell, spare, tap and fill cell where the signed-off database placed it, and changes only wires and vias"
