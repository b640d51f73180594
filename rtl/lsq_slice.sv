module lsq_slice
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // requests from the crossbar
  input  logic        req_valid,
  input  logic        req_store,
  input  logic [31:3] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_mask,
  input  logic [7:0]  req_token,
  input  logic        req_gen,
  input  logic [9:0]  req_hash,
  input  logic [1:0]  req_port,
  output logic        req_credit,

  // load responses
  output logic        rsp_valid,
  output logic [1:0]  rsp_port,
  output logic [7:0]  rsp_token,
  output logic        rsp_gen,
  output logic [63:0] rsp_data,
  input  logic        rsp_credit,

  // slot state and tracker broadcast
  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0] slot_gen,
  input  logic [2:0]  head_slot,
  input  logic        oldest_valid,
  input  logic [7:0]  oldest_token,
  input  logic [SLOTS-1:0] covered,

  // store arrivals
  output logic        arr_valid,
  output logic [7:0]  arr_token,
  output logic        arr_gen,

  // violations and overflows
  output logic        evt_valid,
  output logic        evt_overflow,
  output logic [7:0]  evt_token,
  output logic        evt_gen,
  output logic [9:0]  evt_hash,

  // commit and drain
  input  logic        commit_valid,
  input  logic [2:0]  commit_slot,
  output logic        drain_valid,
  output logic [31:3] drain_addr,
  output logic [63:0] drain_data,
  output logic [7:0]  drain_mask,
  output logic [7:0]  drain_token,
  output logic        drain_gen,
  input  logic        drain_credit,
  output logic        drain_done,

  // line misses and fills
  output logic        miss_valid,
  output logic [31:6] miss_addr,
  output logic        miss_id,
  input  logic        miss_credit,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  input  logic        fill_miss,
  input  logic        fill_last,

  // configuration and counts
  input  logic        cfg_pred_en,
  input  logic        cfg_pred_auto,
  input  logic        cfg_pred_clear,
  output logic        stat_hit,
  output logic        stat_miss
);

endmodule
