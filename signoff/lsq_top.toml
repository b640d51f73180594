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
    ["M9", 15.724, 35.905], ["M9", 15.724, 41.905], ["M9", 15.724, 47.905],
    ["M9", 15.724, 115.905], ["M9", 15.724, 121.905], ["M9", 15.724, 127.905],
    ["M9", 15.724, 195.905], ["M9", 15.724, 201.905], ["M9", 15.724, 207.905],
    ["M9", 55.724, 75.905], ["M9", 55.724, 81.905], ["M9", 55.724, 87.905],
    ["M9", 55.724, 155.905], ["M9", 55.724, 161.905], ["M9", 55.724, 167.905],
    ["M9", 95.724, 35.905], ["M9", 95.724, 41.905], ["M9", 95.724, 47.905],
    ["M9", 95.724, 115.905], ["M9", 95.724, 121.905], ["M9", 95.724, 127.905],
    ["M9", 95.724, 195.905], ["M9", 95.724, 201.905], ["M9", 95.724, 207.905],
    ["M9", 135.724, 75.905], ["M9", 135.724, 81.905], ["M9", 135.724, 87.905],
    ["M9", 135.724, 155.905], ["M9", 135.724, 161.905], ["M9", 135.724, 167.905],
    ["M9", 175.724, 35.905], ["M9", 175.724, 41.905], ["M9", 175.724, 47.905],
    ["M9", 175.724, 115.905], ["M9", 175.724, 121.905], ["M9", 175.724, 127.905],
    ["M9", 175.724, 195.905], ["M9", 175.724, 201.905], ["M9", 175.724, 207.905],
    ["M9", 215.724, 75.905], ["M9", 215.724, 81.905], ["M9", 215.724, 87.905],
    ["M9", 215.724, 155.905], ["M9", 215.724, 161.905], ["M9", 215.724, 167.905],
    ["M9", 255.724, 35.905], ["M9", 255.724, 41.905], ["M9", 255.724, 47.905],
    ["M9", 255.724, 115.905], ["M9", 255.724, 121.905], ["M9", 255.724, 127.905],
    ["M9", 255.724, 195.905], ["M9", 255.724, 201.905], ["M9", 255.724, 207.905],
    ["M9", 295.724, 75.905], ["M9", 295.724, 81.905], ["M9", 295.724, 87.905],
    ["M9", 295.724, 155.905], ["M9", 295.724, 161.905], ["M9", 295.724, 167.905],
    ["M9", 335.724, 35.905], ["M9", 335.724, 41.905], ["M9", 335.724, 47.905],
    ["M9", 335.724, 115.905], ["M9", 335.724, 121.905], ["M9", 335.724, 127.905],
    ["M9", 335.724, 195.905], ["M9", 335.724, 201.905], ["M9", 335.724, 207.905],
    ["M9", 375.724, 75.905], ["M9", 375.724, 81.905], ["M9", 375.724, 87.905],
    ["M9", 375.724, 155.905], ["M9", 375.724, 161.905], ["M9", 375.724, 167.905],
]
sources.VSS = [
    ["M9", 13.724, 75.905], ["M9", 13.724, 81.905], ["M9", 13.724, 87.905],
    ["M9", 13.724, 155.905], ["M9", 13.724, 161.905], ["M9", 13.724, 167.905],
    ["M9", 53.724, 35.905], ["M9", 53.724, 41.905], ["M9", 53.724, 47.905],
    ["M9", 53.724, 115.905], ["M9", 53.724, 121.905], ["M9", 53.724, 127.905],
    ["M9", 53.724, 195.905], ["M9", 53.724, 201.905], ["M9", 53.724, 207.905],
    ["M9", 93.724, 75.905], ["M9", 93.724, 81.905], ["M9", 93.724, 87.905],
    ["M9", 93.724, 155.905], ["M9", 93.724, 161.905], ["M9", 93.724, 167.905],
    ["M9", 133.724, 35.905], ["M9", 133.724, 41.905], ["M9", 133.724, 47.905],
    ["M9", 133.724, 115.905], ["M9", 133.724, 121.905], ["M9", 133.724, 127.905],
    ["M9", 133.724, 195.905], ["M9", 133.724, 201.905], ["M9", 133.724, 207.905],
    ["M9", 173.724, 75.905], ["M9", 173.724, 81.905], ["M9", 173.724, 87.905],
    ["M9", 173.724, 155.905], ["M9", 173.724, 161.905], ["M9", 173.724, 167.905],
    ["M9", 213.724, 35.905], ["M9", 213.724, 41.905], ["M9", 213.724, 47.905],
    ["M9", 213.724, 115.905], ["M9", 213.724, 121.905], ["M9", 213.724, 127.905],
    ["M9", 213.724, 195.905], ["M9", 213.724, 201.905], ["M9", 213.724, 207.905],
    ["M9", 253.724, 75.905], ["M9", 253.724, 81.905], ["M9", 253.724, 87.905],
    ["M9", 253.724, 155.905], ["M9", 253.724, 161.905], ["M9", 253.724, 167.905],
    ["M9", 293.724, 35.905], ["M9", 293.724, 41.905], ["M9", 293.724, 47.905],
    ["M9", 293.724, 115.905], ["M9", 293.724, 121.905], ["M9", 293.724, 127.905],
    ["M9", 293.724, 195.905], ["M9", 293.724, 201.905], ["M9", 293.724, 207.905],
    ["M9", 333.724, 75.905], ["M9", 333.724, 81.905], ["M9", 333.724, 87.905],
    ["M9", 333.724, 155.905], ["M9", 333.724, 161.905], ["M9", 333.724, 167.905],
    ["M9", 373.724, 35.905], ["M9", 373.724, 41.905], ["M9", 373.724, 47.905],
    ["M9", 373.724, 115.905], ["M9", 373.724, 121.905], ["M9", 373.724, 127.905],
    ["M9", 373.724, 195.905], ["M9", 373.724, 201.905], ["M9", 373.724, 207.905],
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

[[allow]]
what = "unread_input"
names = ["req*_addr[0]", "req*_addr[1]", "req*_addr[2]"]
reason = "the request address is a byte address whose bits [2:0] are ignored, because the byte mask selects the bytes of the aligned doubleword"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite addresses name 32-bit registers, so bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CTRL and CMD, the only writable registers, hold bits [1:0] alone, so the other write data bits and the strobes of the upper bytes are never read"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]"]
reason = "L2 requests are doubleword-aligned and their address bits [2:0] are driven as zero, which the L2 ignores"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2) alone, so bit 0 is always zero"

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
