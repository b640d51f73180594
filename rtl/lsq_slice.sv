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

  localparam int INDEX = $clog2(LSQ_ENTRIES);

  logic                   reset_n;

  // registered spine inputs
  logic                   new_valid;
  logic                   new_store;
  logic [31:3]            new_addr;
  logic [63:0]            new_data;
  logic [7:0]             new_mask;
  logic [7:0]             new_token;
  logic                   new_gen;
  logic [9:0]             new_hash;
  logic [1:0]             new_port;
  logic                   new_dependent;
  logic                   new_stale;
  logic                   new_take;
  logic                   rsp_credit_q;
  logic [SLOTS-1:0]       slot_active_q;
  logic [SLOTS-1:0]       slot_gen_q;
  logic [2:0]             head_slot_q;
  logic                   oldest_valid_q;
  logic [7:0]             oldest_token_q;
  logic [SLOTS-1:0]       covered_q;
  logic                   commit_valid_q;
  logic [2:0]             commit_slot_q;
  logic                   drain_credit_q;
  logic                   miss_credit_q;
  logic                   fill_valid_q;
  logic [63:0]            fill_data_q;
  logic                   fill_miss_q;
  logic                   fill_last_q;
  logic                   cfg_pred_en_q;
  logic                   cfg_pred_auto_q;
  logic                   cfg_pred_clear_q;

  // predictor
  logic [9:0]             predict_hash;
  logic                   predict_dependent;

  // queue to bank, store data and misses
  logic                   bank_ready;
  logic                   bank_lookup;
  logic [31:3]            bank_addr;
  logic                   bank_hit;
  logic                   bank_hit_way;
  logic [63:0]            bank_data;
  logic                   data_write;
  logic [INDEX-1:0]       data_write_entry;
  logic [63:0]            data_write_data;
  logic [7:0]             data_write_mask;
  logic                   data_read;
  logic [INDEX-1:0]       data_read_entry;
  logic [63:0]            data_read_data;
  logic [31:6]            arrival_line;
  logic [1:0]             arrival_fill_busy;
  logic                   miss_allocate;
  logic [31:6]            miss_line;
  logic                   miss_grant;
  logic                   miss_grant_id;
  logic [1:0]             miss_set_busy;
  logic                   miss_all_busy;
  logic [1:0]             miss_complete;

  // queue entries and their read port
  logic [LSQ_ENTRIES-1:0] entry_valid;
  logic [LSQ_ENTRIES-1:0] entry_store;
  logic [2:0]             entry_slot [LSQ_ENTRIES];
  logic                   drain_reading;
  logic [LSQ_ENTRIES-1:0] drain_candidate;
  logic [LSQ_ENTRIES-1:0] read_select;
  logic [INDEX-1:0]       read_index;
  logic [7:0]             read_token;
  logic                   read_gen;
  logic [31:3]            read_addr;
  logic [7:0]             read_mask;
  logic [LSQ_ENTRIES-1:0] drain_free;

  // drain
  logic                   drain_data_read;
  logic [INDEX-1:0]       drain_data_entry;
  logic                   drain_data_grant;
  logic [31:6]            drain_line;
  logic                   drain_line_busy;
  logic                   drain_hold;
  logic                   drain_lookup;
  logic                   drain_read_data;
  logic                   drain_write;
  logic                   drain_write_valid;
  logic                   drain_way;
  logic [31:3]            drain_bank_addr;
  logic [63:0]            drain_bank_data;
  logic                   drain_grant;
  logic [5:0]             check_set;
  logic                   check_way;
  logic                   check_valid;

  // miss unit to bank
  logic [5:0]             victim_set;
  logic                   victim_way;
  logic                   clear_valid;
  logic [5:0]             clear_set;
  logic                   clear_way;
  logic                   fill_write;
  logic                   fill_way;
  logic [5:0]             fill_set;
  logic [2:0]             fill_beat;
  logic [63:0]            fill_write_data;
  logic                   fill_write_last;
  logic [17:0]            fill_tag;

  // chains are stitched after synthesis
  assign scan_out = '0;

  lsq_slice_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .reset_n           (reset_n),
    .req_valid         (req_valid),
    .req_store         (req_store),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .req_mask          (req_mask),
    .req_token         (req_token),
    .req_gen           (req_gen),
    .req_hash          (req_hash),
    .req_port          (req_port),
    .req_credit        (req_credit),
    .new_valid         (new_valid),
    .new_store         (new_store),
    .new_addr          (new_addr),
    .new_data          (new_data),
    .new_mask          (new_mask),
    .new_token         (new_token),
    .new_gen           (new_gen),
    .new_hash          (new_hash),
    .new_port          (new_port),
    .new_dependent     (new_dependent),
    .new_stale         (new_stale),
    .new_take          (new_take),
    .predict_hash      (predict_hash),
    .predict_dependent (predict_dependent),
    .rsp_credit        (rsp_credit),
    .slot_active       (slot_active),
    .slot_gen          (slot_gen),
    .head_slot         (head_slot),
    .oldest_valid      (oldest_valid),
    .oldest_token      (oldest_token),
    .covered           (covered),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .drain_credit      (drain_credit),
    .miss_credit       (miss_credit),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_miss         (fill_miss),
    .fill_last         (fill_last),
    .cfg_pred_en       (cfg_pred_en),
    .cfg_pred_auto     (cfg_pred_auto),
    .cfg_pred_clear    (cfg_pred_clear),
    .rsp_credit_q      (rsp_credit_q),
    .slot_active_q     (slot_active_q),
    .slot_gen_q        (slot_gen_q),
    .head_slot_q       (head_slot_q),
    .oldest_valid_q    (oldest_valid_q),
    .oldest_token_q    (oldest_token_q),
    .covered_q         (covered_q),
    .commit_valid_q    (commit_valid_q),
    .commit_slot_q     (commit_slot_q),
    .drain_credit_q    (drain_credit_q),
    .miss_credit_q     (miss_credit_q),
    .fill_valid_q      (fill_valid_q),
    .fill_data_q       (fill_data_q),
    .fill_miss_q       (fill_miss_q),
    .fill_last_q       (fill_last_q),
    .cfg_pred_en_q     (cfg_pred_en_q),
    .cfg_pred_auto_q   (cfg_pred_auto_q),
    .cfg_pred_clear_q  (cfg_pred_clear_q)
  );

  lsq_queue u_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .new_valid         (new_valid),
    .new_store         (new_store),
    .new_addr          (new_addr),
    .new_data          (new_data),
    .new_mask          (new_mask),
    .new_token         (new_token),
    .new_gen           (new_gen),
    .new_hash          (new_hash),
    .new_port          (new_port),
    .new_dependent     (new_dependent),
    .new_stale         (new_stale),
    .new_take          (new_take),
    .slot_active       (slot_active_q),
    .slot_gen          (slot_gen_q),
    .head_slot         (head_slot_q),
    .oldest_valid      (oldest_valid_q),
    .oldest_token      (oldest_token_q),
    .covered           (covered_q),
    .commit_valid      (commit_valid_q),
    .commit_slot       (commit_slot_q),
    .rsp_credit        (rsp_credit_q),
    .bank_ready        (bank_ready),
    .bank_lookup       (bank_lookup),
    .bank_addr         (bank_addr),
    .bank_hit          (bank_hit),
    .bank_data         (bank_data),
    .data_write        (data_write),
    .data_write_entry  (data_write_entry),
    .data_write_data   (data_write_data),
    .data_write_mask   (data_write_mask),
    .data_read         (data_read),
    .data_read_entry   (data_read_entry),
    .data_read_data    (data_read_data),
    .arrival_line      (arrival_line),
    .arrival_fill_busy (arrival_fill_busy),
    .miss_allocate     (miss_allocate),
    .miss_line         (miss_line),
    .miss_grant        (miss_grant),
    .miss_grant_id     (miss_grant_id),
    .miss_set_busy     (miss_set_busy),
    .miss_all_busy     (miss_all_busy),
    .miss_complete     (miss_complete),
    .entry_valid       (entry_valid),
    .entry_store       (entry_store),
    .entry_slot        (entry_slot),
    .drain_reading     (drain_reading),
    .drain_candidate   (drain_candidate),
    .read_select       (read_select),
    .read_index        (read_index),
    .read_token        (read_token),
    .read_gen          (read_gen),
    .read_addr         (read_addr),
    .read_mask         (read_mask),
    .drain_free        (drain_free),
    .rsp_valid         (rsp_valid),
    .rsp_port          (rsp_port),
    .rsp_token         (rsp_token),
    .rsp_gen           (rsp_gen),
    .rsp_data          (rsp_data),
    .arr_valid         (arr_valid),
    .arr_token         (arr_token),
    .arr_gen           (arr_gen),
    .evt_valid         (evt_valid),
    .evt_overflow      (evt_overflow),
    .evt_token         (evt_token),
    .evt_gen           (evt_gen),
    .evt_hash          (evt_hash),
    .stat_hit          (stat_hit)
  );

  // violations train the predictor from the report register
  lsq_dep_predictor u_predictor (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .enable     (cfg_pred_en_q),
    .auto_clear (cfg_pred_auto_q),
    .clear      (cfg_pred_clear_q),
    .read_hash  (predict_hash),
    .dependent  (predict_dependent),
    .train      (evt_valid && !evt_overflow),
    .train_hash (evt_hash)
  );

  lsq_store_data u_store_data (
    .clk         (clk),
    .write       (data_write),
    .write_entry (data_write_entry),
    .write_data  (data_write_data),
    .write_mask  (data_write_mask),
    .load_read   (data_read),
    .load_entry  (data_read_entry),
    .drain_read  (drain_data_read),
    .drain_entry (drain_data_entry),
    .drain_grant (drain_data_grant),
    .read_data   (data_read_data)
  );

  lsq_cache_bank u_bank (
    .clk               (clk),
    .reset_n           (reset_n),
    .fill_write        (fill_write),
    .fill_way          (fill_way),
    .fill_set          (fill_set),
    .fill_beat         (fill_beat),
    .fill_data         (fill_write_data),
    .fill_last         (fill_write_last),
    .fill_tag          (fill_tag),
    .drain_lookup      (drain_lookup),
    .drain_read_data   (drain_read_data),
    .drain_write       (drain_write),
    .drain_write_valid (drain_write_valid),
    .drain_way         (drain_way),
    .drain_addr        (drain_bank_addr),
    .drain_data        (drain_bank_data),
    .drain_grant       (drain_grant),
    .arrival_ready     (bank_ready),
    .arrival_lookup    (bank_lookup),
    .arrival_addr      (bank_addr),
    .result_hit        (bank_hit),
    .result_way        (bank_hit_way),
    .result_data       (bank_data),
    .victim_set        (victim_set),
    .victim_way        (victim_way),
    .check_set         (check_set),
    .check_way         (check_way),
    .check_valid       (check_valid),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .clear_way         (clear_way)
  );

  lsq_miss_unit u_miss (
    .clk            (clk),
    .reset_n        (reset_n),
    .arrival_line   (arrival_line),
    .arrival_busy   (arrival_fill_busy),
    .drain_line     (drain_line),
    .drain_busy     (drain_line_busy),
    .drain_hold     (drain_hold),
    .allocate       (miss_allocate),
    .allocate_line  (miss_line),
    .allocate_grant (miss_grant),
    .allocate_id    (miss_grant_id),
    .set_busy       (miss_set_busy),
    .all_busy       (miss_all_busy),
    .victim_set     (victim_set),
    .victim_way     (victim_way),
    .clear_valid    (clear_valid),
    .clear_set      (clear_set),
    .clear_way      (clear_way),
    .fill_write     (fill_write),
    .fill_way       (fill_way),
    .fill_set       (fill_set),
    .fill_beat      (fill_beat),
    .fill_data      (fill_write_data),
    .fill_last      (fill_write_last),
    .fill_tag       (fill_tag),
    .complete       (miss_complete),
    .miss_credit    (miss_credit_q),
    .fill_valid     (fill_valid_q),
    .fill_beat_data (fill_data_q),
    .fill_miss      (fill_miss_q),
    .fill_beat_last (fill_last_q),
    .miss_valid     (miss_valid),
    .miss_addr      (miss_addr),
    .miss_id        (miss_id),
    .stat_miss      (stat_miss)
  );

  lsq_drain u_drain (
    .clk              (clk),
    .reset_n          (reset_n),
    .commit_valid     (commit_valid_q),
    .commit_slot      (commit_slot_q),
    .slot_active      (slot_active_q),
    .slot_gen         (slot_gen_q),
    .entry_valid      (entry_valid),
    .entry_store      (entry_store),
    .entry_slot       (entry_slot),
    .reading          (drain_reading),
    .candidate        (drain_candidate),
    .read_select      (read_select),
    .read_index       (read_index),
    .read_token       (read_token),
    .read_gen         (read_gen),
    .read_addr        (read_addr),
    .read_mask        (read_mask),
    .drain_free       (drain_free),
    .data_read        (drain_data_read),
    .data_entry       (drain_data_entry),
    .data_grant       (drain_data_grant),
    .data_read_data   (data_read_data),
    .line             (drain_line),
    .line_busy        (drain_line_busy),
    .hold             (drain_hold),
    .bank_lookup      (drain_lookup),
    .bank_read_data   (drain_read_data),
    .bank_write       (drain_write),
    .bank_write_valid (drain_write_valid),
    .bank_way         (drain_way),
    .bank_addr        (drain_bank_addr),
    .bank_data        (drain_bank_data),
    .bank_grant       (drain_grant),
    .bank_hit         (bank_hit),
    .bank_hit_way     (bank_hit_way),
    .bank_result_data (bank_data),
    .check_set        (check_set),
    .check_way        (check_way),
    .check_valid      (check_valid),
    .clear_valid      (clear_valid),
    .clear_set        (clear_set),
    .clear_way        (clear_way),
    .drain_credit     (drain_credit_q),
    .drain_valid      (drain_valid),
    .drain_addr       (drain_addr),
    .drain_data       (drain_data),
    .drain_mask       (drain_mask),
    .drain_token      (drain_token),
    .drain_gen        (drain_gen),
    .drain_done       (drain_done)
  );

endmodule
