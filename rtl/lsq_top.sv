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

  // signals between the spine and the slices
  logic [SLICES-1:0]            slice_rst_n;
  logic [SLICES-1:0]            slice_req_valid;
  logic [SLICES-1:0]            slice_req_store;
  logic [SLICES-1:0][31:3]      slice_req_addr;
  logic [SLICES-1:0][63:0]      slice_req_data;
  logic [SLICES-1:0][7:0]       slice_req_mask;
  logic [SLICES-1:0][7:0]       slice_req_token;
  logic [SLICES-1:0]            slice_req_gen;
  logic [SLICES-1:0][9:0]       slice_req_hash;
  logic [SLICES-1:0][1:0]       slice_req_port;
  logic [SLICES-1:0]            slice_req_credit;
  logic [SLICES-1:0]            slice_rsp_valid;
  logic [SLICES-1:0][1:0]       slice_rsp_port;
  logic [SLICES-1:0][7:0]       slice_rsp_token;
  logic [SLICES-1:0]            slice_rsp_gen;
  logic [SLICES-1:0][63:0]      slice_rsp_data;
  logic [SLICES-1:0]            slice_rsp_credit;
  logic [SLICES-1:0][SLOTS-1:0] slice_slot_active;
  logic [SLICES-1:0][SLOTS-1:0] slice_slot_gen;
  logic [SLICES-1:0][2:0]       slice_head_slot;
  logic [SLICES-1:0]            slice_oldest_valid;
  logic [SLICES-1:0][7:0]       slice_oldest_token;
  logic [SLICES-1:0][SLOTS-1:0] slice_covered;
  logic [SLICES-1:0]            slice_arr_valid;
  logic [SLICES-1:0][7:0]       slice_arr_token;
  logic [SLICES-1:0]            slice_arr_gen;
  logic [SLICES-1:0]            slice_evt_valid;
  logic [SLICES-1:0]            slice_evt_overflow;
  logic [SLICES-1:0][7:0]       slice_evt_token;
  logic [SLICES-1:0]            slice_evt_gen;
  logic [SLICES-1:0][9:0]       slice_evt_hash;
  logic [SLICES-1:0]            slice_commit_valid;
  logic [SLICES-1:0][2:0]       slice_commit_slot;
  logic [SLICES-1:0]            slice_drain_valid;
  logic [SLICES-1:0][31:3]      slice_drain_addr;
  logic [SLICES-1:0][63:0]      slice_drain_data;
  logic [SLICES-1:0][7:0]       slice_drain_mask;
  logic [SLICES-1:0][7:0]       slice_drain_token;
  logic [SLICES-1:0]            slice_drain_gen;
  logic [SLICES-1:0]            slice_drain_credit;
  logic [SLICES-1:0]            slice_drain_done;
  logic [SLICES-1:0]            slice_miss_valid;
  logic [SLICES-1:0][31:6]      slice_miss_addr;
  logic [SLICES-1:0]            slice_miss_id;
  logic [SLICES-1:0]            slice_miss_credit;
  logic [SLICES-1:0]            slice_fill_valid;
  logic [SLICES-1:0][63:0]      slice_fill_data;
  logic [SLICES-1:0]            slice_fill_miss;
  logic [SLICES-1:0]            slice_fill_last;
  logic [SLICES-1:0]            slice_cfg_pred_en;
  logic [SLICES-1:0]            slice_cfg_pred_auto;
  logic [SLICES-1:0]            slice_cfg_pred_clear;
  logic [SLICES-1:0]            slice_stat_hit;
  logic [SLICES-1:0]            slice_stat_miss;

  // spine
  lsq_spine u_spine (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
    .test_mode            (test_mode),
    .req_valid            ({req3_valid, req2_valid, req1_valid, req0_valid}),
    .req_ready            ({req3_ready, req2_ready, req1_ready, req0_ready}),
    .req_store            ({req3_store, req2_store, req1_store, req0_store}),
    .req_addr             ({req3_addr, req2_addr, req1_addr, req0_addr}),
    .req_data             ({req3_data, req2_data, req1_data, req0_data}),
    .req_mask             ({req3_mask, req2_mask, req1_mask, req0_mask}),
    .req_token            ({req3_token, req2_token, req1_token, req0_token}),
    .req_hash             ({req3_hash, req2_hash, req1_hash, req0_hash}),
    .rsp_valid            ({rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid}),
    .rsp_data             ({rsp3_data, rsp2_data, rsp1_data, rsp0_data}),
    .rsp_token            ({rsp3_token, rsp2_token, rsp1_token, rsp0_token}),
    .blk_valid            (blk_valid),
    .blk_ready            (blk_ready),
    .blk_cmd              (blk_cmd),
    .blk_slot             (blk_slot),
    .blk_store_mask       (blk_store_mask),
    .blk_evt_valid        (blk_evt_valid),
    .blk_evt_kind         (blk_evt_kind),
    .blk_evt_slot         (blk_evt_slot),
    .blk_evt_token        (blk_evt_token),
    .blk_evt_hash         (blk_evt_hash),
    .l2_req_valid         (l2_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_write         (l2_req_write),
    .l2_req_addr          (l2_req_addr),
    .l2_req_data          (l2_req_data),
    .l2_req_mask          (l2_req_mask),
    .l2_req_id            (l2_req_id),
    .l2_fill_valid        (l2_fill_valid),
    .l2_fill_ready        (l2_fill_ready),
    .l2_fill_data         (l2_fill_data),
    .l2_fill_id           (l2_fill_id),
    .l2_fill_last         (l2_fill_last),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .slice_rst_n          (slice_rst_n),
    .slice_req_valid      (slice_req_valid),
    .slice_req_store      (slice_req_store),
    .slice_req_addr       (slice_req_addr),
    .slice_req_data       (slice_req_data),
    .slice_req_mask       (slice_req_mask),
    .slice_req_token      (slice_req_token),
    .slice_req_gen        (slice_req_gen),
    .slice_req_hash       (slice_req_hash),
    .slice_req_port       (slice_req_port),
    .slice_req_credit     (slice_req_credit),
    .slice_rsp_valid      (slice_rsp_valid),
    .slice_rsp_port       (slice_rsp_port),
    .slice_rsp_token      (slice_rsp_token),
    .slice_rsp_gen        (slice_rsp_gen),
    .slice_rsp_data       (slice_rsp_data),
    .slice_rsp_credit     (slice_rsp_credit),
    .slice_slot_active    (slice_slot_active),
    .slice_slot_gen       (slice_slot_gen),
    .slice_head_slot      (slice_head_slot),
    .slice_oldest_valid   (slice_oldest_valid),
    .slice_oldest_token   (slice_oldest_token),
    .slice_covered        (slice_covered),
    .slice_arr_valid      (slice_arr_valid),
    .slice_arr_token      (slice_arr_token),
    .slice_arr_gen        (slice_arr_gen),
    .slice_evt_valid      (slice_evt_valid),
    .slice_evt_overflow   (slice_evt_overflow),
    .slice_evt_token      (slice_evt_token),
    .slice_evt_gen        (slice_evt_gen),
    .slice_evt_hash       (slice_evt_hash),
    .slice_commit_valid   (slice_commit_valid),
    .slice_commit_slot    (slice_commit_slot),
    .slice_drain_valid    (slice_drain_valid),
    .slice_drain_addr     (slice_drain_addr),
    .slice_drain_data     (slice_drain_data),
    .slice_drain_mask     (slice_drain_mask),
    .slice_drain_token    (slice_drain_token),
    .slice_drain_gen      (slice_drain_gen),
    .slice_drain_credit   (slice_drain_credit),
    .slice_drain_done     (slice_drain_done),
    .slice_miss_valid     (slice_miss_valid),
    .slice_miss_addr      (slice_miss_addr),
    .slice_miss_id        (slice_miss_id),
    .slice_miss_credit    (slice_miss_credit),
    .slice_fill_valid     (slice_fill_valid),
    .slice_fill_data      (slice_fill_data),
    .slice_fill_miss      (slice_fill_miss),
    .slice_fill_last      (slice_fill_last),
    .slice_cfg_pred_en    (slice_cfg_pred_en),
    .slice_cfg_pred_auto  (slice_cfg_pred_auto),
    .slice_cfg_pred_clear (slice_cfg_pred_clear),
    .slice_stat_hit       (slice_stat_hit),
    .slice_stat_miss      (slice_stat_miss)
  );

  // slices
  lsq_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .req_valid      (slice_req_valid[0]),
    .req_store      (slice_req_store[0]),
    .req_addr       (slice_req_addr[0]),
    .req_data       (slice_req_data[0]),
    .req_mask       (slice_req_mask[0]),
    .req_token      (slice_req_token[0]),
    .req_gen        (slice_req_gen[0]),
    .req_hash       (slice_req_hash[0]),
    .req_port       (slice_req_port[0]),
    .req_credit     (slice_req_credit[0]),
    .rsp_valid      (slice_rsp_valid[0]),
    .rsp_port       (slice_rsp_port[0]),
    .rsp_token      (slice_rsp_token[0]),
    .rsp_gen        (slice_rsp_gen[0]),
    .rsp_data       (slice_rsp_data[0]),
    .rsp_credit     (slice_rsp_credit[0]),
    .slot_active    (slice_slot_active[0]),
    .slot_gen       (slice_slot_gen[0]),
    .head_slot      (slice_head_slot[0]),
    .oldest_valid   (slice_oldest_valid[0]),
    .oldest_token   (slice_oldest_token[0]),
    .covered        (slice_covered[0]),
    .arr_valid      (slice_arr_valid[0]),
    .arr_token      (slice_arr_token[0]),
    .arr_gen        (slice_arr_gen[0]),
    .evt_valid      (slice_evt_valid[0]),
    .evt_overflow   (slice_evt_overflow[0]),
    .evt_token      (slice_evt_token[0]),
    .evt_gen        (slice_evt_gen[0]),
    .evt_hash       (slice_evt_hash[0]),
    .commit_valid   (slice_commit_valid[0]),
    .commit_slot    (slice_commit_slot[0]),
    .drain_valid    (slice_drain_valid[0]),
    .drain_addr     (slice_drain_addr[0]),
    .drain_data     (slice_drain_data[0]),
    .drain_mask     (slice_drain_mask[0]),
    .drain_token    (slice_drain_token[0]),
    .drain_gen      (slice_drain_gen[0]),
    .drain_credit   (slice_drain_credit[0]),
    .drain_done     (slice_drain_done[0]),
    .miss_valid     (slice_miss_valid[0]),
    .miss_addr      (slice_miss_addr[0]),
    .miss_id        (slice_miss_id[0]),
    .miss_credit    (slice_miss_credit[0]),
    .fill_valid     (slice_fill_valid[0]),
    .fill_data      (slice_fill_data[0]),
    .fill_miss      (slice_fill_miss[0]),
    .fill_last      (slice_fill_last[0]),
    .cfg_pred_en    (slice_cfg_pred_en[0]),
    .cfg_pred_auto  (slice_cfg_pred_auto[0]),
    .cfg_pred_clear (slice_cfg_pred_clear[0]),
    .stat_hit       (slice_stat_hit[0]),
    .stat_miss      (slice_stat_miss[0])
  );

  lsq_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .req_valid      (slice_req_valid[1]),
    .req_store      (slice_req_store[1]),
    .req_addr       (slice_req_addr[1]),
    .req_data       (slice_req_data[1]),
    .req_mask       (slice_req_mask[1]),
    .req_token      (slice_req_token[1]),
    .req_gen        (slice_req_gen[1]),
    .req_hash       (slice_req_hash[1]),
    .req_port       (slice_req_port[1]),
    .req_credit     (slice_req_credit[1]),
    .rsp_valid      (slice_rsp_valid[1]),
    .rsp_port       (slice_rsp_port[1]),
    .rsp_token      (slice_rsp_token[1]),
    .rsp_gen        (slice_rsp_gen[1]),
    .rsp_data       (slice_rsp_data[1]),
    .rsp_credit     (slice_rsp_credit[1]),
    .slot_active    (slice_slot_active[1]),
    .slot_gen       (slice_slot_gen[1]),
    .head_slot      (slice_head_slot[1]),
    .oldest_valid   (slice_oldest_valid[1]),
    .oldest_token   (slice_oldest_token[1]),
    .covered        (slice_covered[1]),
    .arr_valid      (slice_arr_valid[1]),
    .arr_token      (slice_arr_token[1]),
    .arr_gen        (slice_arr_gen[1]),
    .evt_valid      (slice_evt_valid[1]),
    .evt_overflow   (slice_evt_overflow[1]),
    .evt_token      (slice_evt_token[1]),
    .evt_gen        (slice_evt_gen[1]),
    .evt_hash       (slice_evt_hash[1]),
    .commit_valid   (slice_commit_valid[1]),
    .commit_slot    (slice_commit_slot[1]),
    .drain_valid    (slice_drain_valid[1]),
    .drain_addr     (slice_drain_addr[1]),
    .drain_data     (slice_drain_data[1]),
    .drain_mask     (slice_drain_mask[1]),
    .drain_token    (slice_drain_token[1]),
    .drain_gen      (slice_drain_gen[1]),
    .drain_credit   (slice_drain_credit[1]),
    .drain_done     (slice_drain_done[1]),
    .miss_valid     (slice_miss_valid[1]),
    .miss_addr      (slice_miss_addr[1]),
    .miss_id        (slice_miss_id[1]),
    .miss_credit    (slice_miss_credit[1]),
    .fill_valid     (slice_fill_valid[1]),
    .fill_data      (slice_fill_data[1]),
    .fill_miss      (slice_fill_miss[1]),
    .fill_last      (slice_fill_last[1]),
    .cfg_pred_en    (slice_cfg_pred_en[1]),
    .cfg_pred_auto  (slice_cfg_pred_auto[1]),
    .cfg_pred_clear (slice_cfg_pred_clear[1]),
    .stat_hit       (slice_stat_hit[1]),
    .stat_miss      (slice_stat_miss[1])
  );

  lsq_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .req_valid      (slice_req_valid[2]),
    .req_store      (slice_req_store[2]),
    .req_addr       (slice_req_addr[2]),
    .req_data       (slice_req_data[2]),
    .req_mask       (slice_req_mask[2]),
    .req_token      (slice_req_token[2]),
    .req_gen        (slice_req_gen[2]),
    .req_hash       (slice_req_hash[2]),
    .req_port       (slice_req_port[2]),
    .req_credit     (slice_req_credit[2]),
    .rsp_valid      (slice_rsp_valid[2]),
    .rsp_port       (slice_rsp_port[2]),
    .rsp_token      (slice_rsp_token[2]),
    .rsp_gen        (slice_rsp_gen[2]),
    .rsp_data       (slice_rsp_data[2]),
    .rsp_credit     (slice_rsp_credit[2]),
    .slot_active    (slice_slot_active[2]),
    .slot_gen       (slice_slot_gen[2]),
    .head_slot      (slice_head_slot[2]),
    .oldest_valid   (slice_oldest_valid[2]),
    .oldest_token   (slice_oldest_token[2]),
    .covered        (slice_covered[2]),
    .arr_valid      (slice_arr_valid[2]),
    .arr_token      (slice_arr_token[2]),
    .arr_gen        (slice_arr_gen[2]),
    .evt_valid      (slice_evt_valid[2]),
    .evt_overflow   (slice_evt_overflow[2]),
    .evt_token      (slice_evt_token[2]),
    .evt_gen        (slice_evt_gen[2]),
    .evt_hash       (slice_evt_hash[2]),
    .commit_valid   (slice_commit_valid[2]),
    .commit_slot    (slice_commit_slot[2]),
    .drain_valid    (slice_drain_valid[2]),
    .drain_addr     (slice_drain_addr[2]),
    .drain_data     (slice_drain_data[2]),
    .drain_mask     (slice_drain_mask[2]),
    .drain_token    (slice_drain_token[2]),
    .drain_gen      (slice_drain_gen[2]),
    .drain_credit   (slice_drain_credit[2]),
    .drain_done     (slice_drain_done[2]),
    .miss_valid     (slice_miss_valid[2]),
    .miss_addr      (slice_miss_addr[2]),
    .miss_id        (slice_miss_id[2]),
    .miss_credit    (slice_miss_credit[2]),
    .fill_valid     (slice_fill_valid[2]),
    .fill_data      (slice_fill_data[2]),
    .fill_miss      (slice_fill_miss[2]),
    .fill_last      (slice_fill_last[2]),
    .cfg_pred_en    (slice_cfg_pred_en[2]),
    .cfg_pred_auto  (slice_cfg_pred_auto[2]),
    .cfg_pred_clear (slice_cfg_pred_clear[2]),
    .stat_hit       (slice_stat_hit[2]),
    .stat_miss      (slice_stat_miss[2])
  );

  lsq_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .req_valid      (slice_req_valid[3]),
    .req_store      (slice_req_store[3]),
    .req_addr       (slice_req_addr[3]),
    .req_data       (slice_req_data[3]),
    .req_mask       (slice_req_mask[3]),
    .req_token      (slice_req_token[3]),
    .req_gen        (slice_req_gen[3]),
    .req_hash       (slice_req_hash[3]),
    .req_port       (slice_req_port[3]),
    .req_credit     (slice_req_credit[3]),
    .rsp_valid      (slice_rsp_valid[3]),
    .rsp_port       (slice_rsp_port[3]),
    .rsp_token      (slice_rsp_token[3]),
    .rsp_gen        (slice_rsp_gen[3]),
    .rsp_data       (slice_rsp_data[3]),
    .rsp_credit     (slice_rsp_credit[3]),
    .slot_active    (slice_slot_active[3]),
    .slot_gen       (slice_slot_gen[3]),
    .head_slot      (slice_head_slot[3]),
    .oldest_valid   (slice_oldest_valid[3]),
    .oldest_token   (slice_oldest_token[3]),
    .covered        (slice_covered[3]),
    .arr_valid      (slice_arr_valid[3]),
    .arr_token      (slice_arr_token[3]),
    .arr_gen        (slice_arr_gen[3]),
    .evt_valid      (slice_evt_valid[3]),
    .evt_overflow   (slice_evt_overflow[3]),
    .evt_token      (slice_evt_token[3]),
    .evt_gen        (slice_evt_gen[3]),
    .evt_hash       (slice_evt_hash[3]),
    .commit_valid   (slice_commit_valid[3]),
    .commit_slot    (slice_commit_slot[3]),
    .drain_valid    (slice_drain_valid[3]),
    .drain_addr     (slice_drain_addr[3]),
    .drain_data     (slice_drain_data[3]),
    .drain_mask     (slice_drain_mask[3]),
    .drain_token    (slice_drain_token[3]),
    .drain_gen      (slice_drain_gen[3]),
    .drain_credit   (slice_drain_credit[3]),
    .drain_done     (slice_drain_done[3]),
    .miss_valid     (slice_miss_valid[3]),
    .miss_addr      (slice_miss_addr[3]),
    .miss_id        (slice_miss_id[3]),
    .miss_credit    (slice_miss_credit[3]),
    .fill_valid     (slice_fill_valid[3]),
    .fill_data      (slice_fill_data[3]),
    .fill_miss      (slice_fill_miss[3]),
    .fill_last      (slice_fill_last[3]),
    .cfg_pred_en    (slice_cfg_pred_en[3]),
    .cfg_pred_auto  (slice_cfg_pred_auto[3]),
    .cfg_pred_clear (slice_cfg_pred_clear[3]),
    .stat_hit       (slice_stat_hit[3]),
    .stat_miss      (slice_stat_miss[3])
  );

  // the spine's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
