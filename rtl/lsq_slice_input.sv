module lsq_slice_input
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        reset_n,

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

  // oldest buffered request toward the arrival stage
  output logic        new_valid,
  output logic        new_store,
  output logic [31:3] new_addr,
  output logic [63:0] new_data,
  output logic [7:0]  new_mask,
  output logic [7:0]  new_token,
  output logic        new_gen,
  output logic [9:0]  new_hash,
  output logic [1:0]  new_port,
  output logic        new_dependent,
  output logic        new_stale,
  input  logic        new_take,

  // predictor lookup of the registered request
  output logic [9:0]  predict_hash,
  input  logic        predict_dependent,

  // remaining spine inputs
  input  logic        rsp_credit,
  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0] slot_gen,
  input  logic [2:0]  head_slot,
  input  logic        oldest_valid,
  input  logic [7:0]  oldest_token,
  input  logic [SLOTS-1:0] covered,
  input  logic        commit_valid,
  input  logic [2:0]  commit_slot,
  input  logic        drain_credit,
  input  logic        miss_credit,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  input  logic        fill_miss,
  input  logic        fill_last,
  input  logic        cfg_pred_en,
  input  logic        cfg_pred_auto,
  input  logic        cfg_pred_clear,

  // the same, registered
  output logic        rsp_credit_q,
  output logic [SLOTS-1:0] slot_active_q,
  output logic [SLOTS-1:0] slot_gen_q,
  output logic [2:0]  head_slot_q,
  output logic        oldest_valid_q,
  output logic [7:0]  oldest_token_q,
  output logic [SLOTS-1:0] covered_q,
  output logic        commit_valid_q,
  output logic [2:0]  commit_slot_q,
  output logic        drain_credit_q,
  output logic        miss_credit_q,
  output logic        fill_valid_q,
  output logic [63:0] fill_data_q,
  output logic        fill_miss_q,
  output logic        fill_last_q,
  output logic        cfg_pred_en_q,
  output logic        cfg_pred_auto_q,
  output logic        cfg_pred_clear_q
);

  // the head register and the queue behind it hold REQUEST_CREDITS requests
  localparam int DEPTH = REQUEST_CREDITS - 1;
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int WIDTH = 124;

  logic             reset_q;
  logic             request_valid_q;
  logic [WIDTH-2:0] request_q;
  logic [WIDTH-1:0] predicted_request;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] head_next;
  logic             head_clock;
  logic             load_head;
  logic [WIDTH-1:0] queue_q [DEPTH];
  logic [DEPTH-1:0] queue_column [WIDTH];
  logic [WIDTH-1:0] queue_head;
  logic [DEPTH-1:0] read_q;
  logic [DEPTH-1:0] write_q;
  logic [DEPTH-1:0] entry_clock;
  logic [COUNT-1:0] count_q;
  logic             head_stale_q;
  logic [DEPTH-1:0] stale_q;
  logic [DEPTH-1:0] entry_gone;
  logic             request_gone;
  logic             head_gone;
  logic             queue_head_stale;
  logic             queue_empty;
  logic             push;
  logic             pop;

  // slice reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = reset_q;

  // control inputs
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      request_valid_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      slot_active_q <= '0;
      slot_gen_q <= '0;
      head_slot_q <= '0;
      oldest_valid_q <= 1'b0;
      covered_q <= '0;
      commit_valid_q <= 1'b0;
      commit_slot_q <= '0;
      drain_credit_q <= 1'b0;
      miss_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      fill_miss_q <= 1'b0;
      fill_last_q <= 1'b0;
      cfg_pred_en_q <= 1'b0;
      cfg_pred_auto_q <= 1'b0;
      cfg_pred_clear_q <= 1'b0;
    end else begin
      request_valid_q <= req_valid;
      rsp_credit_q <= rsp_credit;
      slot_active_q <= slot_active;
      slot_gen_q <= slot_gen;
      head_slot_q <= head_slot;
      oldest_valid_q <= oldest_valid;
      covered_q <= covered;
      commit_valid_q <= commit_valid;
      commit_slot_q <= commit_slot;
      drain_credit_q <= drain_credit;
      miss_credit_q <= miss_credit;
      fill_valid_q <= fill_valid;
      fill_miss_q <= fill_miss;
      fill_last_q <= fill_last;
      cfg_pred_en_q <= cfg_pred_en;
      cfg_pred_auto_q <= cfg_pred_auto;
      cfg_pred_clear_q <= cfg_pred_clear;
    end
  end

  // data inputs
  always_ff @(posedge clk) begin
    request_q <= {req_store, req_addr, req_data, req_mask, req_token, req_gen, req_hash, req_port};
    oldest_token_q <= oldest_token;
    fill_data_q <= fill_data;
  end

  // the prediction is looked up once, from the hash field of the registered request, and kept with it
  assign predict_hash = request_q[11:2];
  assign predicted_request = {predict_dependent, request_q};

  // the arrival stage reads the head register, or the input register when the head is empty
  assign new_valid = head_valid_q || request_valid_q;
  assign {new_dependent, new_store, new_addr, new_data, new_mask, new_token, new_gen, new_hash, new_port} = head_valid_q ? head_q : predicted_request;

  // a taken head is refilled from the queue, or else from the input register
  assign queue_empty = (count_q == '0);
  assign pop = head_valid_q && new_take && !queue_empty;
  assign load_head = head_valid_q ? (new_take && (!queue_empty || request_valid_q)) : (request_valid_q && !new_take);
  assign head_next = (head_valid_q && !queue_empty) ? queue_head : predicted_request;
  assign push = request_valid_q && head_valid_q && !(new_take && queue_empty);

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_valid_q <= 1'b0;
      count_q <= '0;
      read_q <= DEPTH'(1);
      write_q <= DEPTH'(1);
    end else begin
      if (head_valid_q) begin
        head_valid_q <= !new_take || !queue_empty || request_valid_q;
      end else begin
        head_valid_q <= request_valid_q && !new_take;
      end
      count_q <= count_q + COUNT'(push) - COUNT'(pop);
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
    end
  end

  lsq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= head_next;
  end

  // queue entries are clocked only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored_q;

    lsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_q[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored_q <= predicted_request;
    end

    assign queue_q[i] = stored_q;
    assign entry_gone[i] = gone(stored_q[20:18], stored_q[12]);
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_queue_head
    for (genvar i = 0; i < DEPTH; i++) begin : g_column
      assign queue_column[b][i] = queue_q[i][b];
    end
    assign queue_head[b] = |(queue_column[b] & read_q);
  end

  // a request whose slot is flushed while it waits stays stale, so that a later
  // dispatch that restores the generation bit cannot revive it
  assign request_gone = gone(request_q[20:18], request_q[12]);
  assign head_gone = gone(head_q[20:18], head_q[12]);
  assign queue_head_stale = |(read_q & (stale_q | entry_gone));
  assign new_stale = head_valid_q && head_stale_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      head_stale_q <= 1'b0;
      stale_q <= '0;
    end else begin
      if (load_head) begin
        head_stale_q <= (head_valid_q && !queue_empty) ? queue_head_stale : request_gone;
      end else begin
        head_stale_q <= head_stale_q || head_gone;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_q[i]) begin
          stale_q[i] <= request_gone;
        end else begin
          stale_q[i] <= stale_q[i] || entry_gone[i];
        end
      end
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= new_valid && new_take;
    end
  end

  // slot in token bits [20:18], generation in bit 12
  function automatic logic gone(input logic [2:0] slot, input logic gen);
    gone = !slot_active_q[slot] || (slot_gen_q[slot] != gen);
  endfunction

endmodule
