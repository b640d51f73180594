module lsq_commit_seq
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // block control
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [1:0]  blk_cmd,
  input  logic [2:0]  blk_slot,
  input  logic [BLOCK_OPS-1:0] blk_store_mask,

  // block events
  output logic        blk_evt_valid,
  output logic [1:0]  blk_evt_kind,
  output logic [2:0]  blk_evt_slot,
  output logic [7:0]  blk_evt_token,
  output logic [9:0]  blk_evt_hash,

  // slot state inside the spine
  output logic [SLOTS-1:0] slot_active,
  output logic [SLOTS-1:0] slot_gen,
  output logic [SLOTS-1:0] active_next,
  output logic [SLOTS-1:0] gen_next,
  output logic [2:0]  head,
  output logic        dispatch,
  output logic [2:0]  dispatch_slot,
  output logic [BLOCK_OPS-1:0] dispatch_mask,
  output logic        commit_start,
  output logic        committing,
  input  logic [SLOTS-1:0] all_arrived,
  input  logic        stores_done,

  // violation and overflow reports, drain completion
  input  logic [SLICES-1:0]       slice_evt_valid,
  input  logic [SLICES-1:0]       slice_evt_overflow,
  input  logic [SLICES-1:0][7:0]  slice_evt_token,
  input  logic [SLICES-1:0]       slice_evt_gen,
  input  logic [SLICES-1:0][9:0]  slice_evt_hash,
  input  logic [SLICES-1:0]       slice_drain_done,

  // slot state and commit toward the slices
  output logic [SLICES-1:0][SLOTS-1:0] slice_slot_active,
  output logic [SLICES-1:0][SLOTS-1:0] slice_slot_gen,
  output logic [SLICES-1:0][2:0]  slice_head_slot,
  output logic [SLICES-1:0]       slice_commit_valid,
  output logic [SLICES-1:0][2:0]  slice_commit_slot,

  // counter events
  output logic        count_commit,
  output logic        count_violation,
  output logic        count_overflow,
  output logic        count_flush
);

  localparam int CANDIDATES = SLICES + 1;

  logic        command_valid;
  logic [1:0]  command;
  logic [2:0]  command_slot;
  logic [2:0]  tail;
  logic [2:0]  clean_count;
  logic        flush_now;
  logic        commit_fire;
  logic        flush_fire;
  logic [SLOTS-1:0] flush_set;
  logic [2:0]  head_next;
  logic [SLOTS-1:0] arrived_sent;
  logic [SLOTS-1:0] named;
  logic [SLOTS-1:0] dispatch_onehot;
  logic [SLOTS-1:0] fault_onehot;
  logic [SLICES-1:0] drain_seen;
  logic [SLICES-1:0] drain_done;

  logic [SLICES-1:0]       report_valid;
  logic [SLICES-1:0]       report_overflow;
  logic [SLICES-1:0][7:0]  report_token;
  logic [SLICES-1:0]       report_gen;
  logic [SLICES-1:0][9:0]  report_hash;

  logic        fault_valid;
  logic        fault_overflow;
  logic [7:0]  fault_token;
  logic        fault_gen;
  logic [9:0]  fault_hash;
  logic        fault_live;

  logic [CANDIDATES-1:0]       candidate_valid;
  logic [CANDIDATES-1:0]       candidate_overflow;
  logic [CANDIDATES-1:0][7:0]  candidate_token;
  logic [CANDIDATES-1:0]       candidate_gen;
  logic [CANDIDATES-1:0][9:0]  candidate_hash;
  logic [CANDIDATES-1:0][2:0]  candidate_age;
  logic [CANDIDATES-1:0]       candidate_win;
  logic        merge_valid;
  logic        merge_overflow;
  logic [7:0]  merge_token;
  logic        merge_gen;
  logic [9:0]  merge_hash;

  logic        committed_ready;
  logic [SLOTS-1:0] arrived_ready;
  logic        arrived_found;
  logic [2:0]  arrived_slot;
  logic [SLOTS-1:0] arrived_grant;
  logic        emit_fault;
  logic        emit_commit;
  logic        emit_arrived;

  // block command register at the pins
  assign flush_now = blk_valid && blk_ready && (blk_cmd == CMD_FLUSH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      blk_ready <= 1'b0;
      clean_count <= '0;
    end else begin
      command_valid <= blk_valid && blk_ready;
      blk_ready <= !flush_now && (clean_count == '0);
      if (flush_now) begin
        clean_count <= 3'(FLUSH_CLEAN - 1);
      end else if (clean_count != '0) begin
        clean_count <= clean_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    command <= blk_cmd;
    command_slot <= blk_slot;
    dispatch_mask <= blk_store_mask;
  end

  // command decode against the slot state
  assign dispatch = command_valid && (command == CMD_DISPATCH) && (command_slot == tail) && !slot_active[tail];
  assign dispatch_slot = tail;
  assign commit_fire = command_valid && (command == CMD_COMMIT) && (command_slot == head) && slot_active[head] && !committing && arrived_sent[head];
  assign flush_fire = command_valid && (command == CMD_FLUSH) && slot_active[command_slot] && !(committing && (command_slot == head));
  assign commit_start = commit_fire;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      flush_set[s] = flush_fire && slot_active[s] && (3'(s[2:0] - head) >= 3'(command_slot - head));
    end
  end

  // event sources
  assign fault_live = fault_valid && slot_active[fault_token[7:5]] && (slot_gen[fault_token[7:5]] == fault_gen) && !named[fault_token[7:5]] && !(committing && (fault_token[7:5] == head));
  assign committed_ready = committing && stores_done && (&(drain_seen | drain_done));
  assign arrived_ready = all_arrived & slot_active & ~arrived_sent;

  lsq_spine_pick #(
    .INDEX_WIDTH (3)
  ) u_arrived_pick (
    .request (arrived_ready),
    .first   (head),
    .grant   (arrived_grant),
    .index   (arrived_slot),
    .found   (arrived_found)
  );

  // one event per cycle: faults first, then the commit, then arrivals
  assign emit_fault = fault_live;
  assign emit_commit = !fault_live && committed_ready;
  assign emit_arrived = !fault_live && !committed_ready && arrived_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_evt_valid <= 1'b0;
      blk_evt_kind <= '0;
      blk_evt_slot <= '0;
      blk_evt_token <= '0;
      blk_evt_hash <= '0;
    end else begin
      blk_evt_valid <= emit_fault || emit_commit || emit_arrived;
      blk_evt_token <= '0;
      blk_evt_hash <= '0;
      if (emit_fault) begin
        blk_evt_kind <= fault_overflow ? EVT_OVERFLOW : EVT_VIOLATION;
        blk_evt_slot <= fault_token[7:5];
        if (!fault_overflow) begin
          blk_evt_token <= fault_token;
          blk_evt_hash <= fault_hash;
        end
      end else if (emit_commit) begin
        blk_evt_kind <= EVT_COMMITTED;
        blk_evt_slot <= head;
      end else begin
        blk_evt_kind <= EVT_STORES_ARRIVED;
        blk_evt_slot <= arrived_slot;
      end
    end
  end

  assign count_commit = emit_commit;
  assign count_violation = emit_fault && !fault_overflow;
  assign count_overflow = emit_fault && fault_overflow;
  assign count_flush = command_valid && (command == CMD_FLUSH);

  // violation and overflow reports from the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
      drain_done <= '0;
    end else begin
      report_valid <= slice_evt_valid;
      drain_done <= slice_drain_done;
    end
  end

  always_ff @(posedge clk) begin
    report_overflow <= slice_evt_overflow;
    report_token <= slice_evt_token;
    report_gen <= slice_evt_gen;
    report_hash <= slice_evt_hash;
  end

  // keep only the oldest named block, since its flush removes every younger one
  assign candidate_valid[0] = fault_live && !emit_fault;
  assign candidate_overflow[0] = fault_overflow;
  assign candidate_token[0] = fault_token;
  assign candidate_gen[0] = fault_gen;
  assign candidate_hash[0] = fault_hash;

  for (genvar k = 0; k < SLICES; k++) begin : g_report
    logic [2:0] slot;

    assign slot = report_token[k][7:5];
    assign candidate_valid[k + 1] = report_valid[k] && slot_active[slot] && (slot_gen[slot] == report_gen[k]) && !named[slot] && !(committing && (slot == head));
    assign candidate_overflow[k + 1] = report_overflow[k];
    assign candidate_token[k + 1] = report_token[k];
    assign candidate_gen[k + 1] = report_gen[k];
    assign candidate_hash[k + 1] = report_hash[k];
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_age
    assign candidate_age[c] = candidate_token[c][7:5] - head;
  end

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_win[c] = candidate_valid[c];
      for (int d = 0; d < CANDIDATES; d++) begin
        if (d < c && candidate_valid[d] && candidate_age[d] <= candidate_age[c]) begin
          candidate_win[c] = 1'b0;
        end
        if (d > c && candidate_valid[d] && candidate_age[d] < candidate_age[c]) begin
          candidate_win[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    merge_valid = |candidate_win;
    merge_overflow = 1'b0;
    merge_token = '0;
    merge_gen = 1'b0;
    merge_hash = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      merge_overflow = merge_overflow | (candidate_win[c] & candidate_overflow[c]);
      merge_token = merge_token | ({8{candidate_win[c]}} & candidate_token[c]);
      merge_gen = merge_gen | (candidate_win[c] & candidate_gen[c]);
      merge_hash = merge_hash | ({10{candidate_win[c]}} & candidate_hash[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_valid <= 1'b0;
    end else begin
      fault_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    fault_overflow <= merge_overflow;
    fault_token <= merge_token;
    fault_gen <= merge_gen;
    fault_hash <= merge_hash;
  end

  // slot state
  always_comb begin
    dispatch_onehot = '0;
    fault_onehot = '0;
    if (dispatch) begin
      dispatch_onehot[tail] = 1'b1;
    end
    if (emit_fault) begin
      fault_onehot[fault_token[7:5]] = 1'b1;
    end
  end

  always_comb begin
    active_next = slot_active & ~flush_set;
    gen_next = slot_gen;
    head_next = head;
    if (emit_commit) begin
      active_next[head] = 1'b0;
      head_next = head + 3'd1;
    end
    if (dispatch) begin
      active_next[tail] = 1'b1;
      gen_next[tail] = !slot_gen[tail];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_gen <= '0;
      head <= '0;
      tail <= '0;
      committing <= 1'b0;
      arrived_sent <= '0;
      named <= '0;
      drain_seen <= '0;
    end else begin
      slot_active <= active_next;
      slot_gen <= gen_next;
      head <= head_next;
      if (dispatch) begin
        tail <= tail + 3'd1;
      end else if (flush_fire) begin
        tail <= command_slot;
      end
      if (commit_fire) begin
        committing <= 1'b1;
      end else if (emit_commit) begin
        committing <= 1'b0;
      end
      arrived_sent <= (arrived_sent | (arrived_grant & {SLOTS{emit_arrived}})) & ~dispatch_onehot;
      named <= (named | fault_onehot) & ~dispatch_onehot;
      if (commit_fire) begin
        drain_seen <= '0;
      end else if (committing) begin
        drain_seen <= drain_seen | drain_done;
      end
    end
  end

  // copies toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        slice_slot_active[k] <= '0;
        slice_slot_gen[k] <= '0;
        slice_head_slot[k] <= '0;
        slice_commit_valid[k] <= 1'b0;
        slice_commit_slot[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        slice_slot_active[k] <= active_next;
        slice_slot_gen[k] <= gen_next;
        slice_head_slot[k] <= head_next;
        slice_commit_valid[k] <= commit_fire;
        slice_commit_slot[k] <= head;
      end
    end
  end

endmodule
