module lsq_store_tracker
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // dispatch and slot state
  input  logic        dispatch,
  input  logic [2:0]  dispatch_slot,
  input  logic [BLOCK_OPS-1:0] dispatch_mask,
  input  logic [SLOTS-1:0] slot_active,
  input  logic [SLOTS-1:0] slot_gen,
  input  logic [2:0]  head,

  // store arrivals from the slices
  input  logic [SLICES-1:0]       slice_arr_valid,
  input  logic [SLICES-1:0][7:0]  slice_arr_token,
  input  logic [SLICES-1:0]       slice_arr_gen,

  // broadcast toward the slices
  output logic [SLICES-1:0]            slice_oldest_valid,
  output logic [SLICES-1:0][7:0]       slice_oldest_token,
  output logic [SLICES-1:0][SLOTS-1:0] slice_covered,

  // block state for the commit sequencer and the L2 arbiter
  output logic [SLOTS-1:0]     all_arrived,
  output logic [BLOCK_OPS-1:0] head_mask
);

  logic [SLOTS-1:0][BLOCK_OPS-1:0] store_mask;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0][4:0] lowest;
  logic [SLOTS-1:0] oldest_grant;
  logic [2:0]  oldest_slot;
  logic        oldest_found;
  logic [4:0]  oldest_lsid;
  logic [SLICES-1:0]       arr_valid;
  logic [SLICES-1:0][7:0]  arr_token;
  logic [SLICES-1:0]       arr_gen;
  logic [SLICES-1:0]       arr_ok;
  logic [SLICES-1:0][2:0]  arr_slot;
  logic [SLICES-1:0][4:0]  arr_lsid;

  // arrival reports of the current generation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_valid <= '0;
    end else begin
      arr_valid <= slice_arr_valid;
    end
  end

  always_ff @(posedge clk) begin
    arr_token <= slice_arr_token;
    arr_gen <= slice_arr_gen;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_report
    assign arr_slot[k] = arr_token[k][7:5];
    assign arr_lsid[k] = arr_token[k][4:0];
    assign arr_ok[k] = arr_valid[k] && slot_active[arr_slot[k]] && (slot_gen[arr_slot[k]] == arr_gen[k]);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 mask_write;
    logic                 mask_clk;
    logic [BLOCK_OPS-1:0] stored_mask;
    logic [BLOCK_OPS-1:0] arrived;
    logic [BLOCK_OPS-1:0] arrived_set;
    logic [BLOCK_OPS-1:0] unarrived;

    // store mask, written at dispatch
    assign mask_write = dispatch && (dispatch_slot == s);

    lsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_write),
      .test_enable (test_mode),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      stored_mask <= dispatch_mask;
    end

    assign store_mask[s] = stored_mask;

    // arrived mask, cleared at dispatch
    always_comb begin
      arrived_set = '0;
      for (int k = 0; k < SLICES; k++) begin
        if (arr_ok[k] && arr_slot[k] == s) begin
          arrived_set[arr_lsid[k]] = 1'b1;
        end
      end
    end

    // needs no reset because every use is qualified by slot_active
    always_ff @(posedge clk) begin
      if (mask_write) begin
        arrived <= '0;
      end else begin
        arrived <= arrived | arrived_set;
      end
    end

    // lowest store lsid not yet arrived
    assign unarrived = stored_mask & ~arrived;
    assign waiting[s] = slot_active[s] && (|unarrived);

    always_comb begin
      lowest[s] = 5'd0;
      for (int l = BLOCK_OPS - 1; l >= 0; l--) begin
        if (unarrived[l]) begin
          lowest[s] = 5'(l);
        end
      end
    end
  end

  assign head_mask = store_mask[head];

  // oldest slot with a store not yet arrived, counted from the head
  lsq_spine_pick #(
    .INDEX_WIDTH (3)
  ) u_pick (
    .request (waiting),
    .first   (head),
    .grant   (oldest_grant),
    .index   (oldest_slot),
    .found   (oldest_found)
  );

  always_comb begin
    oldest_lsid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      oldest_lsid = oldest_lsid | ({5{oldest_grant[s]}} & lowest[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_arrived <= '0;
    end else begin
      all_arrived <= slot_active & ~waiting;
    end
  end

  // broadcast registers, one set per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_broadcast
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_oldest_valid[k] <= 1'b0;
        slice_oldest_token[k] <= '0;
        slice_covered[k] <= '0;
      end else begin
        slice_oldest_valid[k] <= oldest_found;
        slice_oldest_token[k] <= {oldest_slot, oldest_lsid};
        slice_covered[k] <= slot_active;
      end
    end
  end

endmodule
