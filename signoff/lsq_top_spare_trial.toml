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

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "lsq_slice"
lef = "views/lsq_slice.lef"
gds = "build/flow/lsq_slice/final.gds"
lib = { slow = "views/lsq_slice_slow.lib", fast = "views/lsq_slice_fast.lib", typical = "views/lsq_slice_typical.lib" }
