include = "signoff/lsq_slice.limits.toml"
design = "designs/lsq_slice.json"
patience = 3

[files]
synth = "build/flow/lsq_slice/synth.v"
odb = "build/flow/lsq_slice/final.odb"
gds = "build/flow/lsq_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
