module lsq_spine
  import lsq_pkg::*;
(
  // clocks, resets and test
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,

  // request ports
  input  logic [PORTS-1:0]        req_valid,
  output logic [PORTS-1:0]        req_ready,
  input  logic [PORTS-1:0]        req_store,
  input  logic [PORTS-1:0][31:0]  req_addr,
  input  logic [PORTS-1:0][63:0]  req_data,
  input  logic [PORTS-1:0][7:0]   req_mask,
  input  logic [PORTS-1:0][7:0]   req_token,
  input  logic [PORTS-1:0][9:0]   req_hash,

  // response ports
  output logic [PORTS-1:0]        rsp_valid,
  output logic [PORTS-1:0][63:0]  rsp_data,
  output logic [PORTS-1:0][7:0]   rsp_token,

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
  output logic [1:0]  s_axi_rresp,

  // slice resets
  output logic [SLICES-1:0]        slice_rst_n,

  // requests to the slices
  output logic [SLICES-1:0]        slice_req_valid,
  output logic [SLICES-1:0]        slice_req_store,
  output logic [SLICES-1:0][31:3]  slice_req_addr,
  output logic [SLICES-1:0][63:0]  slice_req_data,
  output logic [SLICES-1:0][7:0]   slice_req_mask,
  output logic [SLICES-1:0][7:0]   slice_req_token,
  output logic [SLICES-1:0]        slice_req_gen,
  output logic [SLICES-1:0][9:0]   slice_req_hash,
  output logic [SLICES-1:0][1:0]   slice_req_port,
  input  logic [SLICES-1:0]        slice_req_credit,

  // responses from the slices
  input  logic [SLICES-1:0]        slice_rsp_valid,
  input  logic [SLICES-1:0][1:0]   slice_rsp_port,
  input  logic [SLICES-1:0][7:0]   slice_rsp_token,
  input  logic [SLICES-1:0]        slice_rsp_gen,
  input  logic [SLICES-1:0][63:0]  slice_rsp_data,
  output logic [SLICES-1:0]        slice_rsp_credit,

  // slot state and tracker broadcast
  output logic [SLICES-1:0][SLOTS-1:0] slice_slot_active,
  output logic [SLICES-1:0][SLOTS-1:0] slice_slot_gen,
  output logic [SLICES-1:0][2:0]   slice_head_slot,
  output logic [SLICES-1:0]        slice_oldest_valid,
  output logic [SLICES-1:0][7:0]   slice_oldest_token,
  output logic [SLICES-1:0][SLOTS-1:0] slice_covered,

  // store arrivals, violations and overflows
  input  logic [SLICES-1:0]        slice_arr_valid,
  input  logic [SLICES-1:0][7:0]   slice_arr_token,
  input  logic [SLICES-1:0]        slice_arr_gen,
  input  logic [SLICES-1:0]        slice_evt_valid,
  input  logic [SLICES-1:0]        slice_evt_overflow,
  input  logic [SLICES-1:0][7:0]   slice_evt_token,
  input  logic [SLICES-1:0]        slice_evt_gen,
  input  logic [SLICES-1:0][9:0]   slice_evt_hash,

  // commit and drain
  output logic [SLICES-1:0]        slice_commit_valid,
  output logic [SLICES-1:0][2:0]   slice_commit_slot,
  input  logic [SLICES-1:0]        slice_drain_valid,
  input  logic [SLICES-1:0][31:3]  slice_drain_addr,
  input  logic [SLICES-1:0][63:0]  slice_drain_data,
  input  logic [SLICES-1:0][7:0]   slice_drain_mask,
  input  logic [SLICES-1:0][7:0]   slice_drain_token,
  input  logic [SLICES-1:0]        slice_drain_gen,
  output logic [SLICES-1:0]        slice_drain_credit,
  input  logic [SLICES-1:0]        slice_drain_done,

  // line misses and fills
  input  logic [SLICES-1:0]        slice_miss_valid,
  input  logic [SLICES-1:0][31:6]  slice_miss_addr,
  input  logic [SLICES-1:0]        slice_miss_id,
  output logic [SLICES-1:0]        slice_miss_credit,
  output logic [SLICES-1:0]        slice_fill_valid,
  output logic [SLICES-1:0][63:0]  slice_fill_data,
  output logic [SLICES-1:0]        slice_fill_miss,
  output logic [SLICES-1:0]        slice_fill_last,

  // configuration and counts
  output logic [SLICES-1:0]        slice_cfg_pred_en,
  output logic [SLICES-1:0]        slice_cfg_pred_auto,
  output logic [SLICES-1:0]        slice_cfg_pred_clear,
  input  logic [SLICES-1:0]        slice_stat_hit,
  input  logic [SLICES-1:0]        slice_stat_miss
);

  localparam int INGRESS_ENTRIES = 4;

  logic        core_rst_n;
  logic        axi_domain_rst_n;
  logic        axi_rst_core_n;

  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] slot_gen;
  logic [SLOTS-1:0] active_next;
  logic [SLOTS-1:0] gen_next;
  logic [2:0]  head;
  logic        dispatch;
  logic [2:0]  dispatch_slot;
  logic [BLOCK_OPS-1:0] dispatch_mask;
  logic        commit_start;
  logic        committing;
  logic        stores_done;
  logic [SLOTS-1:0] all_arrived;
  logic [BLOCK_OPS-1:0] head_mask;

  logic [PORTS-1:0][SLICES-1:0]                      offer;
  logic [PORTS-1:0][SLICES-1:0][INGRESS_ENTRIES-1:0] oldest;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0]             take;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0]             entry_store;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0][31:3]       entry_addr;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0][63:0]       entry_data;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0][7:0]        entry_mask;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0][7:0]        entry_token;
  logic [PORTS-1:0][INGRESS_ENTRIES-1:0][9:0]        entry_hash;

  logic        count_commit;
  logic        count_violation;
  logic        count_overflow;
  logic        count_flush;
  logic [1:0]  control;
  logic [1:0]  command;
  logic [31:0] commits;
  logic [31:0] violations;
  logic [31:0] overflows;
  logic [31:0] flushes;
  logic [31:0] load_hits;
  logic [31:0] load_misses;
  logic [PORTS-1:0] accepted;
  logic [31:0] operations;
  logic [31:0] cycles;

  // reset synchronizers
  lsq_sync u_core_reset (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  lsq_sync u_axi_reset (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_domain_rst_n)
  );

  lsq_sync u_axi_reset_core (
    .clk      (clk),
    .data_in  (axi_rst_n),
    .data_out (axi_rst_core_n)
  );

  // core reset registered once more for each slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // ingress queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    lsq_ingress #(
      .ENTRIES (INGRESS_ENTRIES)
    ) u_ingress (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .req_valid        (req_valid[p]),
      .req_ready        (req_ready[p]),
      .req_store        (req_store[p]),
      .req_addr         (req_addr[p][31:3]),
      .req_data         (req_data[p]),
      .req_mask         (req_mask[p]),
      .req_token        (req_token[p]),
      .req_hash         (req_hash[p]),
      .accepted         (accepted[p]),
      .slot_active_next (active_next),
      .offer            (offer[p]),
      .oldest           (oldest[p]),
      .take             (take[p]),
      .entry_store      (entry_store[p]),
      .entry_addr       (entry_addr[p]),
      .entry_data       (entry_data[p]),
      .entry_mask       (entry_mask[p]),
      .entry_token      (entry_token[p]),
      .entry_hash       (entry_hash[p])
    );
  end

  // request crossbar
  lsq_request_xbar #(
    .ENTRIES (INGRESS_ENTRIES)
  ) u_request_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .offer            (offer),
    .oldest           (oldest),
    .take             (take),
    .entry_store      (entry_store),
    .entry_addr       (entry_addr),
    .entry_data       (entry_data),
    .entry_mask       (entry_mask),
    .entry_token      (entry_token),
    .entry_hash       (entry_hash),
    .slot_gen         (slot_gen),
    .slice_req_valid  (slice_req_valid),
    .slice_req_store  (slice_req_store),
    .slice_req_addr   (slice_req_addr),
    .slice_req_data   (slice_req_data),
    .slice_req_mask   (slice_req_mask),
    .slice_req_token  (slice_req_token),
    .slice_req_gen    (slice_req_gen),
    .slice_req_hash   (slice_req_hash),
    .slice_req_port   (slice_req_port),
    .slice_req_credit (slice_req_credit)
  );

  // response crossbar
  lsq_response_xbar u_response_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_port   (slice_rsp_port),
    .slice_rsp_token  (slice_rsp_token),
    .slice_rsp_gen    (slice_rsp_gen),
    .slice_rsp_data   (slice_rsp_data),
    .slice_rsp_credit (slice_rsp_credit),
    .slot_active_next (active_next),
    .slot_gen_next    (gen_next),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_token        (rsp_token)
  );

  // store tracker
  lsq_store_tracker u_store_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .dispatch           (dispatch),
    .dispatch_slot      (dispatch_slot),
    .dispatch_mask      (dispatch_mask),
    .slot_active        (slot_active),
    .slot_gen           (slot_gen),
    .head               (head),
    .slice_arr_valid    (slice_arr_valid),
    .slice_arr_token    (slice_arr_token),
    .slice_arr_gen      (slice_arr_gen),
    .slice_oldest_valid (slice_oldest_valid),
    .slice_oldest_token (slice_oldest_token),
    .slice_covered      (slice_covered),
    .all_arrived        (all_arrived),
    .head_mask          (head_mask)
  );

  // commit sequencer
  lsq_commit_seq u_commit_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk_cmd            (blk_cmd),
    .blk_slot           (blk_slot),
    .blk_store_mask     (blk_store_mask),
    .blk_evt_valid      (blk_evt_valid),
    .blk_evt_kind       (blk_evt_kind),
    .blk_evt_slot       (blk_evt_slot),
    .blk_evt_token      (blk_evt_token),
    .blk_evt_hash       (blk_evt_hash),
    .slot_active        (slot_active),
    .slot_gen           (slot_gen),
    .active_next        (active_next),
    .gen_next           (gen_next),
    .head               (head),
    .dispatch           (dispatch),
    .dispatch_slot      (dispatch_slot),
    .dispatch_mask      (dispatch_mask),
    .commit_start       (commit_start),
    .committing         (committing),
    .all_arrived        (all_arrived),
    .stores_done        (stores_done),
    .slice_evt_valid    (slice_evt_valid),
    .slice_evt_overflow (slice_evt_overflow),
    .slice_evt_token    (slice_evt_token),
    .slice_evt_gen      (slice_evt_gen),
    .slice_evt_hash     (slice_evt_hash),
    .slice_drain_done   (slice_drain_done),
    .slice_slot_active  (slice_slot_active),
    .slice_slot_gen     (slice_slot_gen),
    .slice_head_slot    (slice_head_slot),
    .slice_commit_valid (slice_commit_valid),
    .slice_commit_slot  (slice_commit_slot),
    .count_commit       (count_commit),
    .count_violation    (count_violation),
    .count_overflow     (count_overflow),
    .count_flush        (count_flush)
  );

  // L2 arbiter
  lsq_l2_arbiter u_l2_arbiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .axi_rst_n          (axi_rst_core_n),
    .test_mode          (test_mode),
    .commit_start       (commit_start),
    .commit_slot        (head),
    .commit_gen         (slot_gen[head]),
    .commit_mask        (head_mask),
    .committing         (committing),
    .stores_done        (stores_done),
    .slice_drain_valid  (slice_drain_valid),
    .slice_drain_addr   (slice_drain_addr),
    .slice_drain_data   (slice_drain_data),
    .slice_drain_mask   (slice_drain_mask),
    .slice_drain_token  (slice_drain_token),
    .slice_drain_gen    (slice_drain_gen),
    .slice_drain_credit (slice_drain_credit),
    .slice_miss_valid   (slice_miss_valid),
    .slice_miss_addr    (slice_miss_addr),
    .slice_miss_id      (slice_miss_id),
    .slice_miss_credit  (slice_miss_credit),
    .slice_fill_valid   (slice_fill_valid),
    .slice_fill_data    (slice_fill_data),
    .slice_fill_miss    (slice_fill_miss),
    .slice_fill_last    (slice_fill_last),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_write       (l2_req_write),
    .l2_req_addr        (l2_req_addr),
    .l2_req_data        (l2_req_data),
    .l2_req_mask        (l2_req_mask),
    .l2_req_id          (l2_req_id),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_ready      (l2_fill_ready),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_last       (l2_fill_last)
  );

  // event counters and slice configuration
  lsq_spine_counters u_counters (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .count_commit         (count_commit),
    .count_violation      (count_violation),
    .count_overflow       (count_overflow),
    .count_flush          (count_flush),
    .slice_stat_hit       (slice_stat_hit),
    .slice_stat_miss      (slice_stat_miss),
    .port_accepted        (accepted),
    .control              (control),
    .command              (command),
    .slice_cfg_pred_en    (slice_cfg_pred_en),
    .slice_cfg_pred_auto  (slice_cfg_pred_auto),
    .slice_cfg_pred_clear (slice_cfg_pred_clear),
    .commits              (commits),
    .violations           (violations),
    .overflows            (overflows),
    .flushes              (flushes),
    .load_hits            (load_hits),
    .load_misses          (load_misses),
    .operations           (operations),
    .cycles               (cycles)
  );

  // AXI4-Lite registers
  lsq_axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_domain_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .control         (control),
    .command         (command),
    .core_running    (core_rst_n),
    .slots_in_flight (slot_active),
    .head_slot       (head),
    .commits         (commits),
    .violations      (violations),
    .overflows       (overflows),
    .flushes         (flushes),
    .load_hits       (load_hits),
    .load_misses     (load_misses),
    .operations      (operations),
    .cycles          (cycles)
  );

endmodule
