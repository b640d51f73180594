module lsq_top
  import lsq_pkg::*;
(
  // clocks, resets and test
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // request port 0
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic        req0_store,
  input  logic [31:0] req0_addr,
  input  logic [63:0] req0_data,
  input  logic [7:0]  req0_mask,
  input  logic [7:0]  req0_token,
  input  logic [9:0]  req0_hash,

  // request port 1
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic        req1_store,
  input  logic [31:0] req1_addr,
  input  logic [63:0] req1_data,
  input  logic [7:0]  req1_mask,
  input  logic [7:0]  req1_token,
  input  logic [9:0]  req1_hash,

  // request port 2
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic        req2_store,
  input  logic [31:0] req2_addr,
  input  logic [63:0] req2_data,
  input  logic [7:0]  req2_mask,
  input  logic [7:0]  req2_token,
  input  logic [9:0]  req2_hash,

  // request port 3
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic        req3_store,
  input  logic [31:0] req3_addr,
  input  logic [63:0] req3_data,
  input  logic [7:0]  req3_mask,
  input  logic [7:0]  req3_token,
  input  logic [9:0]  req3_hash,

  // response port 0
  output logic        rsp0_valid,
  output logic [63:0] rsp0_data,
  output logic [7:0]  rsp0_token,

  // response port 1
  output logic        rsp1_valid,
  output logic [63:0] rsp1_data,
  output logic [7:0]  rsp1_token,

  // response port 2
  output logic        rsp2_valid,
  output logic [63:0] rsp2_data,
  output logic [7:0]  rsp2_token,

  // response port 3
  output logic        rsp3_valid,
  output logic [63:0] rsp3_data,
  output logic [7:0]  rsp3_token,

  // block control
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [1:0]  blk_cmd,
  input  logic [2:0]  blk_slot,
  input  logic [31:0] blk_store_mask,

  // block events
  output logic        blk_evt_valid,
  output logic [1:0]  blk_evt_kind,
  output logic [2:0]  blk_evt_slot,
  output logic [7:0]  blk_evt_token,
  output logic [9:0]  blk_evt_hash,

  // L2 request
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic        l2_req_write,
  output logic [31:0] l2_req_addr,
  output logic [63:0] l2_req_data,
  output logic [7:0]  l2_req_mask,
  output logic [3:0]  l2_req_id,

  // L2 fill
  input  logic        l2_fill_valid,
  output logic        l2_fill_ready,
  input  logic [63:0] l2_fill_data,
  input  logic [3:0]  l2_fill_id,
  input  logic        l2_fill_last,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

endmodule
