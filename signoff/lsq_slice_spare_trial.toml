include = "signoff/lsq_slice.limits.toml"
design = "designs/lsq_slice.json"
name = "lsq_slice_spare_trial"

[files]
synth = "build/flow/lsq_slice/synth.v"
odb = "build/flow/lsq_slice/results/asap7/lsq_slice/spare_trial/spare_trial.odb"

[frozen]
start = "build/flow/lsq_slice/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "the trial change is built from spare cells alone, so the cells, their places and the fill of the routed slice stay as they are and only metal and vias change"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
