module lsq_l2_arbiter
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        test_mode,

  // committing block
  input  logic        commit_start,
  input  logic [2:0]  commit_slot,
  input  logic        commit_gen,
  input  logic [BLOCK_OPS-1:0] commit_mask,
  input  logic        committing,
  output logic        stores_done,

  // drained stores from the slices
  input  logic [SLICES-1:0]        slice_drain_valid,
  input  logic [SLICES-1:0][31:3]  slice_drain_addr,
  input  logic [SLICES-1:0][63:0]  slice_drain_data,
  input  logic [SLICES-1:0][7:0]   slice_drain_mask,
  input  logic [SLICES-1:0][7:0]   slice_drain_token,
  input  logic [SLICES-1:0]        slice_drain_gen,
  output logic [SLICES-1:0]        slice_drain_credit,

  // line misses and fills
  input  logic [SLICES-1:0]        slice_miss_valid,
  input  logic [SLICES-1:0][31:6]  slice_miss_addr,
  input  logic [SLICES-1:0]        slice_miss_id,
  output logic [SLICES-1:0]        slice_miss_credit,
  output logic [SLICES-1:0]        slice_fill_valid,
  output logic [SLICES-1:0][63:0]  slice_fill_data,
  output logic [SLICES-1:0]        slice_fill_miss,
  output logic [SLICES-1:0]        slice_fill_last,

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
  input  logic        l2_fill_last
);

  localparam int DRAIN_DEPTH = DRAIN_CREDITS;
  localparam int MISS_DEPTH = MISS_CREDITS;

  logic        epoch;
  logic        reset_seen;

  logic [SLICES-1:0]        store_ready;
  logic [SLICES-1:0]        drain_pop;
  logic [SLICES*DRAIN_DEPTH-1:0]       store_head;
  logic [SLICES*DRAIN_DEPTH-1:0][100:0] store_payload;
  logic [SLICES-1:0]        miss_ready;
  logic [SLICES-1:0]        miss_grant;
  logic [SLICES-1:0]        miss_pop;
  logic [SLICES-1:0][31:6]  miss_head_line;
  logic [SLICES-1:0]        miss_head_id;
  logic [1:0]               miss_priority;
  logic [1:0]               miss_slice;
  logic                     miss_found;

  logic [2:0]  block_slot;
  logic        block_gen;
  logic [BLOCK_OPS-1:0] remaining;
  logic [BLOCK_OPS-1:0] remaining_after;
  logic [4:0]  next_lsid;
  logic        next_valid;
  logic        primed;

  logic        out_load;
  logic        out_clk;
  logic        take_miss;
  logic        take_store;
  logic        store_found;
  logic        choose_miss;
  logic        last_miss;
  logic [31:0] select_addr;
  logic [63:0] select_data;
  logic [7:0]  select_mask;
  logic [1:0]  select_slice;
  logic        select_id;
  logic [100:0] store_select;

  logic        fill_valid;
  logic [63:0] fill_data;
  logic [3:0]  fill_id;
  logic        fill_last;

  // epoch, cleared at power-on and toggled as each core reset ends
  always_ff @(posedge clk) begin
    reset_seen <= rst_n;
    if (!rst_n && !axi_rst_n) begin
      epoch <= 1'b0;
    end else if (rst_n && !reset_seen) begin
      epoch <= !epoch;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [DRAIN_DEPTH-1:0] drain_valid;
    logic [DRAIN_DEPTH-1:0] drain_write_pointer;
    logic [DRAIN_DEPTH-1:0] drain_read_pointer;
    logic [DRAIN_DEPTH-1:0] drain_write;
    logic [DRAIN_DEPTH-1:0][7:0]  drain_token;
    logic [DRAIN_DEPTH-1:0]       drain_gen;
    logic [DRAIN_DEPTH-1:0][31:6] drain_line;
    logic [MISS_DEPTH-1:0] miss_valid;
    logic [MISS_DEPTH-1:0] miss_write_pointer;
    logic [MISS_DEPTH-1:0] miss_read_pointer;
    logic [MISS_DEPTH-1:0] miss_write;
    logic [MISS_DEPTH-1:0][31:6] miss_line;
    logic [MISS_DEPTH-1:0]       miss_id;
    logic [MISS_DEPTH-1:0][DRAIN_DEPTH-1:0] same_line;
    logic [MISS_DEPTH-1:0] miss_blocked;
    logic        store_valid;
    logic [7:0]  store_token;
    logic        store_gen;
    logic        store_own;
    logic        store_drop;
    logic        miss_valid_head;

    // drained stores
    assign drain_write = drain_write_pointer & {DRAIN_DEPTH{slice_drain_valid[k]}};

    for (genvar e = 0; e < DRAIN_DEPTH; e++) begin : g_drain
      logic        entry_clk;
      logic [31:3] stored_addr;
      logic [63:0] stored_data;
      logic [7:0]  stored_mask;
      logic [7:0]  stored_token;
      logic        stored_gen;

      lsq_clock_gate u_gate (
        .clk         (clk),
        .enable      (drain_write[e]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_addr <= slice_drain_addr[k];
        stored_data <= slice_drain_data[k];
        stored_mask <= slice_drain_mask[k];
        stored_token <= slice_drain_token[k];
        stored_gen <= slice_drain_gen[k];
      end

      assign drain_token[e] = stored_token;
      assign drain_gen[e] = stored_gen;
      assign drain_line[e] = stored_addr[31:6];

      // the store payload is selected over all sixteen entries at once
      assign store_head[k * DRAIN_DEPTH + e] = store_ready[k] && drain_read_pointer[e];
      assign store_payload[k * DRAIN_DEPTH + e] = {stored_addr, stored_data, stored_mask};
    end

    // line misses
    assign miss_write = miss_write_pointer & {MISS_DEPTH{slice_miss_valid[k]}};

    for (genvar e = 0; e < MISS_DEPTH; e++) begin : g_miss
      logic        entry_clk;
      logic [31:6] stored_line;
      logic        stored_id;

      lsq_clock_gate u_gate (
        .clk         (clk),
        .enable      (miss_write[e]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_line <= slice_miss_addr[k];
        stored_id <= slice_miss_id[k];
      end

      assign miss_line[e] = stored_line;
      assign miss_id[e] = stored_id;
    end

    // a miss waits behind the drained stores to its line that were buffered
    // when it arrived, so each miss entry keeps a line match per drain entry
    for (genvar m = 0; m < MISS_DEPTH; m++) begin : g_pair
      for (genvar e = 0; e < DRAIN_DEPTH; e++) begin : g_drain
        always_ff @(posedge clk) begin
          if (miss_write[m] && drain_write[e]) begin
            same_line[m][e] <= (slice_miss_addr[k] == slice_drain_addr[k][31:6]);
          end else if (miss_write[m]) begin
            same_line[m][e] <= (slice_miss_addr[k] == drain_line[e]);
          end else if (drain_write[e]) begin
            same_line[m][e] <= 1'b0;
          end
        end
      end

      assign miss_blocked[m] = miss_read_pointer[m] && (|(same_line[m] & drain_valid));
    end

    // buffer heads
    always_comb begin
      store_token = '0;
      store_gen = 1'b0;
      for (int e = 0; e < DRAIN_DEPTH; e++) begin
        store_token = store_token | ({8{drain_read_pointer[e]}} & drain_token[e]);
        store_gen = store_gen | (drain_read_pointer[e] & drain_gen[e]);
      end
    end

    always_comb begin
      miss_head_line[k] = '0;
      miss_head_id[k] = 1'b0;
      for (int e = 0; e < MISS_DEPTH; e++) begin
        miss_head_line[k] = miss_head_line[k] | ({26{miss_read_pointer[e]}} & miss_line[e]);
        miss_head_id[k] = miss_head_id[k] | (miss_read_pointer[e] & miss_id[e]);
      end
    end

    // stores leave in token order of the committing block, others are dropped
    assign store_valid = |(drain_valid & drain_read_pointer);
    assign store_own = committing && (store_token[7:5] == block_slot) && (store_gen == block_gen);
    assign store_ready[k] = store_valid && store_own && next_valid && (store_token[4:0] == next_lsid);
    assign store_drop = store_valid && !(store_own && (next_valid || !primed));
    assign drain_pop[k] = store_drop || (take_store && store_ready[k]);

    assign miss_valid_head = |(miss_valid & miss_read_pointer);
    assign miss_ready[k] = miss_valid_head && !(|miss_blocked);
    assign miss_pop[k] = take_miss && miss_grant[k];

    // pointers and credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_valid <= '0;
        drain_write_pointer <= DRAIN_DEPTH'(1);
        drain_read_pointer <= DRAIN_DEPTH'(1);
        miss_valid <= '0;
        miss_write_pointer <= MISS_DEPTH'(1);
        miss_read_pointer <= MISS_DEPTH'(1);
        slice_drain_credit[k] <= 1'b0;
        slice_miss_credit[k] <= 1'b0;
      end else begin
        drain_valid <= (drain_valid & ~(drain_read_pointer & {DRAIN_DEPTH{drain_pop[k]}})) | drain_write;
        if (slice_drain_valid[k]) begin
          drain_write_pointer <= {drain_write_pointer[DRAIN_DEPTH-2:0], drain_write_pointer[DRAIN_DEPTH-1]};
        end
        if (drain_pop[k]) begin
          drain_read_pointer <= {drain_read_pointer[DRAIN_DEPTH-2:0], drain_read_pointer[DRAIN_DEPTH-1]};
        end
        miss_valid <= (miss_valid & ~(miss_read_pointer & {MISS_DEPTH{miss_pop[k]}})) | miss_write;
        if (slice_miss_valid[k]) begin
          miss_write_pointer <= {miss_write_pointer[MISS_DEPTH-2:0], miss_write_pointer[MISS_DEPTH-1]};
        end
        if (miss_pop[k]) begin
          miss_read_pointer <= {miss_read_pointer[MISS_DEPTH-2:0], miss_read_pointer[MISS_DEPTH-1]};
        end
        slice_drain_credit[k] <= drain_pop[k];
        slice_miss_credit[k] <= miss_pop[k];
      end
    end
  end

  // round robin over the slices for misses
  lsq_spine_pick #(
    .INDEX_WIDTH (2)
  ) u_miss_pick (
    .request (miss_ready),
    .first   (miss_priority),
    .grant   (miss_grant),
    .index   (miss_slice),
    .found   (miss_found)
  );

  // misses and stores alternate when both are waiting
  assign store_found = |store_ready;
  assign choose_miss = miss_found && (!store_found || !last_miss);
  assign out_load = !l2_req_valid || l2_req_ready;
  assign take_miss = out_load && choose_miss;
  assign take_store = out_load && store_found && !choose_miss;

  always_comb begin
    select_addr = '0;
    select_data = '0;
    select_mask = '0;
    select_slice = miss_slice;
    select_id = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      select_addr = select_addr | ({32{miss_grant[k] && choose_miss}} & {miss_head_line[k], 6'd0});
      select_id = select_id | (miss_grant[k] && choose_miss && miss_head_id[k]);
      if (!choose_miss && store_ready[k]) begin
        select_slice = 2'(k);
      end
    end
    store_select = '0;
    for (int s = 0; s < SLICES * DRAIN_DEPTH; s++) begin
      store_select = store_select | ({101{store_head[s] && !choose_miss}} & store_payload[s]);
    end
    select_addr = select_addr | {store_select[100:72], 3'd0};
    select_data = store_select[71:8];
    select_mask = store_select[7:0];
    if (choose_miss) begin
      select_mask = 8'hff;
    end
  end

  // request register at the pins
  lsq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    l2_req_write <= !choose_miss;
    l2_req_addr <= select_addr;
    l2_req_data <= select_data;
    l2_req_mask <= select_mask;
    l2_req_id <= {epoch, select_slice, select_id};
  end

  // the first lsid of a committing block is searched one cycle after the
  // commit, to keep the store mask lookup and the search in separate cycles
  assign remaining_after = remaining & ~(BLOCK_OPS'(1) << next_lsid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      primed <= 1'b0;
      next_valid <= 1'b0;
      next_lsid <= '0;
      block_slot <= '0;
      block_gen <= 1'b0;
    end else if (commit_start) begin
      remaining <= commit_mask;
      primed <= 1'b0;
      next_valid <= 1'b0;
      block_slot <= commit_slot;
      block_gen <= commit_gen;
    end else if (!primed) begin
      primed <= 1'b1;
      next_valid <= |remaining;
      next_lsid <= lowest_set(remaining);
    end else if (take_store) begin
      remaining <= remaining_after;
      next_valid <= |remaining_after;
      next_lsid <= lowest_set(remaining_after);
    end
  end

  assign stores_done = committing && primed && !next_valid && !(l2_req_valid && l2_req_write);

  // request valid, miss round robin and alternation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      miss_priority <= 2'd0;
      last_miss <= 1'b0;
    end else begin
      if (out_load) begin
        l2_req_valid <= take_miss || take_store;
      end
      if (take_miss) begin
        miss_priority <= miss_slice + 2'd1;
      end
      if (take_miss || take_store) begin
        last_miss <= take_miss;
      end
    end
  end

  // fill register at the pins, then routed by id
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_fill_ready <= 1'b0;
      fill_valid <= 1'b0;
      slice_fill_valid <= '0;
    end else begin
      l2_fill_ready <= 1'b1;
      fill_valid <= l2_fill_valid && l2_fill_ready;
      for (int k = 0; k < SLICES; k++) begin
        slice_fill_valid[k] <= fill_valid && (fill_id[3] == epoch) && (fill_id[2:1] == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= l2_fill_data;
    fill_id <= l2_fill_id;
    fill_last <= l2_fill_last;
    for (int k = 0; k < SLICES; k++) begin
      slice_fill_data[k] <= fill_data;
      slice_fill_miss[k] <= fill_id[0];
      slice_fill_last[k] <= fill_last;
    end
  end

  // lowest set bit, searched in groups of eight
  function automatic logic [4:0] lowest_set(input logic [BLOCK_OPS-1:0] bits);
    logic [3:0]      group_any;
    logic [3:0][2:0] group_lowest;
    logic [1:0]      group;
    for (int g = 3; g >= 0; g--) begin
      group_any[g] = |bits[8 * g +: 8];
      group_lowest[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8 * g + b]) begin
          group_lowest[g] = 3'(b);
        end
      end
    end
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 2'(g);
      end
    end
    lowest_set = {group, group_lowest[group]};
  endfunction

endmodule
