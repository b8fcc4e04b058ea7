include = ["signoff/reedling_tma_fast.limits.toml", "signoff/reedling_tma.sources.toml", "signoff/reedling_tma.common.toml"]
name = "reedling_tma-fast"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# signoff gives the bench the design's 0.909 ns after the workload's own arguments, and the bench
# takes the first period it finds.
[power]
workload = "test=full +period_ns=0.833"
