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


# bumps on the 40 um grid of the specification, VDD at the south-west corner bump and alternating from it,
# each fed at three points along its strap under the 16 um pad
[power]
sources.VDD = [
    ["M9", 46.031, 28.615], ["M9", 46.031, 34.615], ["M9", 46.031, 40.615],
    ["M9", 46.031, 108.615], ["M9", 46.031, 114.615], ["M9", 46.031, 120.615],
    ["M9", 46.031, 188.615], ["M9", 46.031, 194.615], ["M9", 46.031, 200.615],
    ["M9", 86.031, 68.615], ["M9", 86.031, 74.615], ["M9", 86.031, 80.615],
    ["M9", 86.031, 148.615], ["M9", 86.031, 154.615], ["M9", 86.031, 160.615],
    ["M9", 126.031, 28.615], ["M9", 126.031, 34.615], ["M9", 126.031, 40.615],
    ["M9", 126.031, 108.615], ["M9", 126.031, 114.615], ["M9", 126.031, 120.615],
    ["M9", 126.031, 188.615], ["M9", 126.031, 194.615], ["M9", 126.031, 200.615],
    ["M9", 166.031, 68.615], ["M9", 166.031, 74.615], ["M9", 166.031, 80.615],
    ["M9", 166.031, 148.615], ["M9", 166.031, 154.615], ["M9", 166.031, 160.615],
    ["M9", 206.031, 28.615], ["M9", 206.031, 34.615], ["M9", 206.031, 40.615],
    ["M9", 206.031, 108.615], ["M9", 206.031, 114.615], ["M9", 206.031, 120.615],
    ["M9", 206.031, 188.615], ["M9", 206.031, 194.615], ["M9", 206.031, 200.615],
    ["M9", 246.031, 68.615], ["M9", 246.031, 74.615], ["M9", 246.031, 80.615],
    ["M9", 246.031, 148.615], ["M9", 246.031, 154.615], ["M9", 246.031, 160.615],
    ["M9", 286.031, 28.615], ["M9", 286.031, 34.615], ["M9", 286.031, 40.615],
    ["M9", 286.031, 108.615], ["M9", 286.031, 114.615], ["M9", 286.031, 120.615],
    ["M9", 286.031, 188.615], ["M9", 286.031, 194.615], ["M9", 286.031, 200.615],
    ["M9", 326.031, 68.615], ["M9", 326.031, 74.615], ["M9", 326.031, 80.615],
    ["M9", 326.031, 148.615], ["M9", 326.031, 154.615], ["M9", 326.031, 160.615],
]
sources.VSS = [
    ["M9", 44.031, 68.615], ["M9", 44.031, 74.615], ["M9", 44.031, 80.615],
    ["M9", 44.031, 148.615], ["M9", 44.031, 154.615], ["M9", 44.031, 160.615],
    ["M9", 84.031, 28.615], ["M9", 84.031, 34.615], ["M9", 84.031, 40.615],
    ["M9", 84.031, 108.615], ["M9", 84.031, 114.615], ["M9", 84.031, 120.615],
    ["M9", 84.031, 188.615], ["M9", 84.031, 194.615], ["M9", 84.031, 200.615],
    ["M9", 124.031, 68.615], ["M9", 124.031, 74.615], ["M9", 124.031, 80.615],
    ["M9", 124.031, 148.615], ["M9", 124.031, 154.615], ["M9", 124.031, 160.615],
    ["M9", 164.031, 28.615], ["M9", 164.031, 34.615], ["M9", 164.031, 40.615],
    ["M9", 164.031, 108.615], ["M9", 164.031, 114.615], ["M9", 164.031, 120.615],
    ["M9", 164.031, 188.615], ["M9", 164.031, 194.615], ["M9", 164.031, 200.615],
    ["M9", 204.031, 68.615], ["M9", 204.031, 74.615], ["M9", 204.031, 80.615],
    ["M9", 204.031, 148.615], ["M9", 204.031, 154.615], ["M9", 204.031, 160.615],
    ["M9", 244.031, 28.615], ["M9", 244.031, 34.615], ["M9", 244.031, 40.615],
    ["M9", 244.031, 108.615], ["M9", 244.031, 114.615], ["M9", 244.031, 120.615],
    ["M9", 244.031, 188.615], ["M9", 244.031, 194.615], ["M9", 244.031, 200.615],
    ["M9", 284.031, 68.615], ["M9", 284.031, 74.615], ["M9", 284.031, 80.615],
    ["M9", 284.031, 148.615], ["M9", 284.031, 154.615], ["M9", 284.031, 160.615],
    ["M9", 324.031, 28.615], ["M9", 324.031, 34.615], ["M9", 324.031, 40.615],
    ["M9", 324.031, 108.615], ["M9", 324.031, 114.615], ["M9", 324.031, 120.615],
    ["M9", 324.031, 188.615], ["M9", 324.031, 194.615], ["M9", 324.031, 200.615],
]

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
