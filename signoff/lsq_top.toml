include = "signoff/lsq_top.limits.toml"
design = "design.json"
patience = 6
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/lsq_top/synth.v"
odb = "build/flow/lsq_top/final.odb"
gds = "build/flow/lsq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_top.shift.sdc"]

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

[[rebuilt]]
committed = "views/lsq_slice_*.lib"
built = "build/flow/lsq_slice/views/lsq_slice_*.lib"

[[rebuilt]]
committed = "views/lsq_slice.lef"
built = "build/flow/lsq_slice/views/lsq_slice.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-stage synchronizer in their own domain"

[[coverage.exclude]]
module = "lsq_drain"
text = ["default: begin"]
reason = "phase_q is reset to READ and every assignment to it names one of the seven phases, so no input brings it to the eighth code that the default arm serves"
