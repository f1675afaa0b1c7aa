include = "signoff/jsi.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/jsi/base/1_synth.v"
odb   = "build/flow/results/asap7/jsi/base/6_final.odb"
gds   = "build/flow/results/asap7/jsi/base/6_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# A one-cycle bubble in the workload must fail the throughput goal
[[fault]]
patch = "tests/faults/workload_bubble.patch"
fails = "goals"
