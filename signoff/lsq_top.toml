include = ["signoff/lsq_top.limits.toml", "signoff/lsq_top.common.toml"]
design = "design.json"

[files]
synth = "build/flow/lsq_top/synth.v"
odb = "build/flow/lsq_top/final.odb"
gds = "build/flow/lsq_top/final.gds"
