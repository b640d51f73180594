include = ["signoff/lsq_top_counters.limits.toml", "signoff/lsq_top.common.toml", "signoff/lsq_top_counters.frozen.toml"]
design = "designs/lsq_top_counters.json"

[files]
synth = "build/flow/lsq_top_counters/synth.v"
odb = "build/flow/lsq_top_counters/final.odb"
gds = "build/flow/lsq_top_counters/final.gds"
