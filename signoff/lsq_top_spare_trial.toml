include = "signoff/lsq_top.limits.toml"
design = "design.json"
name = "lsq_top_spare_trial"

[files]
synth = "build/flow/lsq_top/synth.v"
odb = "build/flow/lsq_top/results/asap7/lsq_top/spare_trial/spare_trial.odb"

[frozen]
start = "build/flow/lsq_top/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "the trial change is built from spare cells alone, so the cells, their places and the fill of the routed top stay as they are and only metal and vias change"
