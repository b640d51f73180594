module lsq_queue
  import lsq_pkg::*;
#(
  localparam int INDEX = $clog2(LSQ_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_mode,

  // new operations from the request buffer
  input  logic                   new_valid,
  input  logic                   new_store,
  input  logic [31:3]            new_addr,
  input  logic [63:0]            new_data,
  input  logic [7:0]             new_mask,
  input  logic [7:0]             new_token,
  input  logic                   new_gen,
  input  logic [9:0]             new_hash,
  input  logic [1:0]             new_port,
  input  logic                   new_dependent,
  input  logic                   new_stale,
  output logic                   new_take,

  // slot state and tracker broadcast
  input  logic [SLOTS-1:0]       slot_active,
  input  logic [SLOTS-1:0]       slot_gen,
  input  logic [2:0]             head_slot,
  input  logic                   oldest_valid,
  input  logic [7:0]             oldest_token,
  input  logic [SLOTS-1:0]       covered,
  input  logic                   commit_valid,
  input  logic [2:0]             commit_slot,
  input  logic                   rsp_credit,

  // bank lookups
  input  logic                   bank_ready,
  output logic                   bank_lookup,
  output logic [31:3]            bank_addr,
  input  logic                   bank_hit,
  input  logic [63:0]            bank_data,

  // store data
  output logic                   data_write,
  output logic [INDEX-1:0]       data_write_entry,
  output logic [63:0]            data_write_data,
  output logic [7:0]             data_write_mask,
  output logic                   data_read,
  output logic [INDEX-1:0]       data_read_entry,
  input  logic [63:0]            data_read_data,

  // misses
  output logic [31:6]            arrival_line,
  input  logic [1:0]             arrival_fill_busy,
  output logic                   miss_allocate,
  output logic [31:6]            miss_line,
  input  logic                   miss_grant,
  input  logic                   miss_grant_id,
  input  logic [1:0]             miss_set_busy,
  input  logic                   miss_all_busy,
  input  logic [1:0]             miss_complete,

  // entries and the entry read port, shared with the drain
  output logic [LSQ_ENTRIES-1:0] entry_valid,
  output logic [LSQ_ENTRIES-1:0] entry_store,
  output logic [2:0]             entry_slot [LSQ_ENTRIES],
  input  logic                   drain_reading,
  input  logic [LSQ_ENTRIES-1:0] drain_candidate,
  output logic [LSQ_ENTRIES-1:0] read_select,
  output logic [INDEX-1:0]       read_index,
  output logic [7:0]             read_token,
  output logic                   read_gen,
  output logic [31:3]            read_addr,
  output logic [7:0]             read_mask,
  input  logic [LSQ_ENTRIES-1:0] drain_free,

  // responses and reports
  output logic                   rsp_valid,
  output logic [1:0]             rsp_port,
  output logic [7:0]             rsp_token,
  output logic                   rsp_gen,
  output logic [63:0]            rsp_data,
  output logic                   arr_valid,
  output logic [7:0]             arr_token,
  output logic                   arr_gen,
  output logic                   evt_valid,
  output logic                   evt_overflow,
  output logic [7:0]             evt_token,
  output logic                   evt_gen,
  output logic [9:0]             evt_hash,
  output logic                   stat_hit
);

  localparam int N = LSQ_ENTRIES;
  localparam int CREDIT = $clog2(RESPONSE_CREDITS + 1);

  // entries
  logic [N-1:0]     valid_q;
  logic [N-1:0]     released_q;
  logic [N-1:0]     issued_q;
  logic [N-1:0]     ready_q;
  logic [N-1:0]     wait_dependence_q;
  logic [N-1:0][1:0] wait_fill_q;
  logic [N-1:0]     entry_gen;
  logic [7:0]       entry_token [N];
  logic [31:3]      entry_addr [N];
  logic [7:0]       entry_mask [N];
  logic [9:0]       entry_hash [N];
  logic [1:0]       entry_port [N];
  logic [N-1:0]     older [N];
  logic [N-1:0]     entry_clock;

  // per-slot state
  logic [SLOTS-1:0] dropped_q;
  logic [2:0]       slot_age [SLOTS];
  logic [SLOTS-1:0] slot_safe;
  logic [SLOTS-1:0] slot_at_oldest;
  logic [SLOTS-1:0] slot_alive_zero;
  logic [SLOTS-1:0] slot_alive_one;
  logic [2:0]       oldest_age;

  // replay register
  logic             replay_valid_q;
  logic             replay_drop;
  logic             replay_continue_q;
  logic [INDEX-1:0] replay_entry_q;
  logic [7:0]       replay_token_q;
  logic             replay_gen_q;
  logic [1:0]       replay_port_q;
  logic [31:3]      replay_addr_q;
  logic [7:0]       replay_mask_q;
  logic [7:0]       replay_remaining_q;
  logic [63:0]      partial_q;
  logic             partial_busy_q;

  // arrival source
  logic             source_valid;
  logic             source_new;
  logic             source_store;
  logic [31:3]      source_addr;
  logic [7:0]       source_mask;
  logic [7:0]       source_remaining;
  logic [7:0]       source_token;
  logic             source_gen;
  logic [1:0]       source_port;
  logic [2:0]       source_slot;
  logic [4:0]       source_lsid;
  logic [2:0]       source_age;
  logic             source_continue;
  logic             continue_dropped;
  logic             source_alive;
  logic             source_safe;

  // compares
  logic [SLOTS-1:0] slot_older;
  logic [N-1:0]     older_than_source;
  logic [N-1:0]     address_match;
  logic [N-1:0]     overlap;
  logic [N-1:0]     match;
  logic [N-1:0]     forward_candidate;
  logic [N-1:0]     violation_candidate;
  logic [N-1:0]     forward_select;
  logic [N-1:0]     violation_select;
  logic [N-1:0]     mask_column [8];
  logic [7:0]       store_union;

  // allocation and overflow
  logic [N-1:0]     allocatable;
  logic [N-1:0]     allocate_entry;
  logic [N-1:0]     written_entry;
  logic [INDEX-1:0] allocate_index;
  logic             queue_full;
  logic             waiting_reuse;
  logic [N-1:0]     kill;
  logic [N-1:0]     commit_free;
  logic [N-1:0]     free_now;
  logic [SLOTS-1:0] resident;
  logic [SLOTS-1:0] present;
  logic [SLOTS-1:0] youngest_slot;
  logic [2:0]       youngest_index;

  // arrival decisions
  logic             bank_stall;
  logic             needs_entry;
  logic             full_stall;
  logic             overflow;
  logic             take;
  logic             replay_take;
  logic             allocate;
  logic             apply;
  logic             load_apply;
  logic             wait_dependence;
  logic             wait_fill;
  logic             no_credit;
  logic             issue;
  logic [N-1:0]     replay_entry;
  logic [N-1:0]     arrival_target;

  // arrival register (E3)
  logic             e3_load_q;
  logic             e3_store_q;
  logic             e3_overflow_q;
  logic [2:0]       e3_overflow_slot_q;
  logic             e3_overflow_gen_q;
  logic [INDEX-1:0] e3_entry_q;
  logic [7:0]       e3_token_q;
  logic             e3_gen_q;
  logic [1:0]       e3_port_q;
  logic [31:3]      e3_addr_q;
  logic [7:0]       e3_mask_q;
  logic [7:0]       e3_remaining_q;
  logic             e3_continue_q;
  logic             e3_unissued_q;
  logic [7:0]       e3_union_q;
  logic [N-1:0]     e3_select_q;

  // bank stage
  logic [7:0]       picked_mask;
  logic [7:0]       picked_token;
  logic             picked_gen;
  logic [9:0]       picked_hash;
  logic [INDEX-1:0] picked_index;
  logic             picked_alive;
  logic             e3_alive;
  logic             overflow_alive;
  logic [7:0]       forwarded;
  logic [7:0]       left;
  logic             final_pass;

  // bank register (E4)
  logic             e4_load_q;
  logic [INDEX-1:0] e4_entry_q;
  logic [7:0]       e4_token_q;
  logic             e4_gen_q;
  logic [1:0]       e4_port_q;
  logic [31:3]      e4_addr_q;
  logic [7:0]       e4_mask_q;
  logic [7:0]       e4_collected_q;
  logic [7:0]       e4_forwarded_q;
  logic [7:0]       e4_left_q;
  logic             e4_final_q;
  logic             e4_continue_q;

  // merge stage
  logic             e4_alive;
  logic [63:0]      merged;
  logic             need_bank;
  logic             respond;
  logic             continue_pass;
  logic             replay_free;
  logic             continue_ok;
  logic             missed;
  logic [1:0]       merge_wait;
  logic [N-1:0]     merge_target;
  logic             credit_return;

  // replays and the read port
  logic [N-1:0]     replay_candidate;
  logic [N-1:0]     read_candidate;
  logic [1:0]       read_port;
  logic [N-1:0]     token_column [8];
  logic [N-1:0]     addr_column [31:3];
  logic [N-1:0]     port_column [2];
  logic             pick_load;
  logic [CREDIT-1:0] credits_q;
  logic             reserve;
  logic [N-1:0]     entry_safe;

  // slot order from the head
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_age[s] = 3'(s) - head_slot;
    assign slot_older[s] = (slot_age[s] < source_age);
    assign slot_safe[s] = covered[s] && (!oldest_valid || (slot_age[s] < oldest_age));
    assign slot_at_oldest[s] = covered[s] && oldest_valid && (oldest_token[7:5] == 3'(s));
    assign slot_alive_zero[s] = slot_active[s] && !slot_gen[s] && !dropped_q[s];
    assign slot_alive_one[s] = slot_active[s] && slot_gen[s] && !dropped_q[s];
  end

  assign oldest_age = oldest_token[7:5] - head_slot;

  // arrival source, a replay ahead of a new operation
  assign source_new = !replay_valid_q && new_valid;
  assign source_valid = replay_valid_q || new_valid;
  assign source_store = !replay_valid_q && new_store;
  assign source_addr = replay_valid_q ? replay_addr_q : new_addr;
  assign source_mask = replay_valid_q ? replay_mask_q : new_mask;
  assign source_remaining = replay_valid_q ? replay_remaining_q : new_mask;
  assign source_token = replay_valid_q ? replay_token_q : new_token;
  assign source_gen = replay_valid_q ? replay_gen_q : new_gen;
  assign source_port = replay_valid_q ? replay_port_q : new_port;
  assign source_continue = replay_valid_q && replay_continue_q;
  assign source_slot = source_token[7:5];
  assign source_lsid = source_token[4:0];
  assign source_age = source_slot - head_slot;
  assign source_alive = slot_active[source_slot] && (slot_gen[source_slot] == source_gen) && !dropped_q[source_slot] && !(source_new && new_stale);
  assign source_safe = slot_safe[source_slot] || (slot_at_oldest[source_slot] && (source_lsid < oldest_token[4:0]));

  // token, address and mask compare against every entry
  for (genvar j = 0; j < N; j++) begin : g_compare
    assign older_than_source[j] = slot_older[entry_slot[j]] || ((entry_slot[j] == source_slot) && (entry_token[j][4:0] < source_lsid));
    assign address_match[j] = (entry_addr[j] == source_addr);
    assign overlap[j] = |(entry_mask[j] & source_remaining);
    assign match[j] = valid_q[j] && address_match[j] && overlap[j];
    assign forward_candidate[j] = match[j] && entry_store[j] && older_than_source[j] && !source_store;
    assign violation_candidate[j] = match[j] && !entry_store[j] && issued_q[j] && !older_than_source[j] && source_store;
  end

  // bytes that some older store covers
  for (genvar b = 0; b < 8; b++) begin : g_union
    for (genvar j = 0; j < N; j++) begin : g_entry
      assign mask_column[b][j] = entry_mask[j][b];
    end
    assign store_union[b] = source_remaining[b] && (|(forward_candidate & mask_column[b]));
  end

  lsq_slice_age_select #(
    .YOUNGEST (1'b1)
  ) u_forward (
    .candidate (forward_candidate),
    .older     (older),
    .select    (forward_select)
  );

  lsq_slice_age_select #(
    .YOUNGEST (1'b0)
  ) u_violation (
    .candidate (violation_candidate),
    .older     (older),
    .select    (violation_select)
  );

  // free entry, lowest index first
  assign allocatable = ~valid_q & ~released_q;
  assign queue_full = !(|allocatable);

  for (genvar j = 0; j < N; j++) begin : g_allocate
    if (j == 0) begin : g_first
      assign allocate_entry[j] = allocatable[j];
    end else begin : g_next
      assign allocate_entry[j] = allocatable[j] && !(|allocatable[j-1:0]);
    end
  end

  assign allocate_index = encode(allocate_entry);

  // entries leaving the queue
  for (genvar j = 0; j < N; j++) begin : g_free
    assign kill[j] = valid_q[j] && !(entry_gen[j] ? slot_alive_one[entry_slot[j]] : slot_alive_zero[entry_slot[j]]);
    assign commit_free[j] = commit_valid && valid_q[j] && !entry_store[j] && (entry_slot[j] == commit_slot);
    assign entry_safe[j] = slot_safe[entry_slot[j]] || (slot_at_oldest[entry_slot[j]] && (entry_token[j][4:0] < oldest_token[4:0]));
  end

  assign free_now = kill | commit_free | drain_free;
  assign waiting_reuse = (|released_q) || (|free_now);

  // youngest block among the residents and the arrival
  for (genvar s = 0; s < SLOTS; s++) begin : g_resident
    logic [N-1:0] in_slot;

    for (genvar j = 0; j < N; j++) begin : g_entry
      assign in_slot[j] = (entry_slot[j] == 3'(s));
    end

    assign resident[s] = |(valid_q & in_slot);
  end

  assign present = resident | (SLOTS'(1) << source_slot);

  for (genvar s = 0; s < SLOTS; s++) begin : g_youngest
    logic [SLOTS-1:0] younger;

    for (genvar t = 0; t < SLOTS; t++) begin : g_other
      assign younger[t] = (slot_age[t] > slot_age[s]);
    end

    assign youngest_slot[s] = present[s] && !(|(present & younger));
  end

  always_comb begin
    youngest_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (youngest_slot[s]) begin
        youngest_index = youngest_index | 3'(s);
      end
    end
  end

  // arrival decisions
  assign bank_stall = !source_store && !bank_ready;
  assign needs_entry = source_new && source_alive;
  assign overflow = needs_entry && queue_full && !waiting_reuse;
  assign full_stall = needs_entry && queue_full;
  assign take = source_valid && !bank_stall && !full_stall;
  assign new_take = take && source_new;
  assign replay_take = take && replay_valid_q;
  assign allocate = take && needs_entry && !queue_full;
  assign written_entry = allocate ? allocate_entry : '0;
  assign apply = allocate || (replay_take && source_alive);
  assign load_apply = apply && !source_store;

  assign wait_dependence = new_dependent && !source_safe && source_new;
  assign wait_fill = (|arrival_fill_busy) && !source_continue && !wait_dependence;
  assign no_credit = (credits_q == '0) && !source_continue && !wait_dependence && !wait_fill;
  assign issue = !wait_dependence && !wait_fill && !no_credit;
  assign reserve = load_apply && !source_continue && (credits_q != '0);

  assign replay_entry = decode(replay_entry_q);
  assign arrival_target = apply ? (allocate ? allocate_entry : replay_entry) : '0;

  // bank lookup and line check at arrival
  assign bank_lookup = source_valid && !source_store && bank_ready;
  assign bank_addr = source_addr;
  assign arrival_line = source_addr[31:6];

  // age matrix
  lsq_age_matrix u_age (
    .clk            (clk),
    .allocate_entry (written_entry),
    .allocate_older (older_than_source),
    .older          (older)
  );

  // entry fields, clocked only at allocation
  for (genvar j = 0; j < N; j++) begin : g_field
    lsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (written_entry[j]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock[j])
    );

    logic        store_q;
    logic        gen_q;
    logic [7:0]  token_q;
    logic [31:3] addr_q;
    logic [7:0]  mask_q;
    logic [9:0]  hash_q;
    logic [1:0]  port_q;

    always_ff @(posedge entry_clock[j]) begin
      store_q <= new_store;
      gen_q <= new_gen;
      token_q <= new_token;
      addr_q <= new_addr;
      mask_q <= new_mask;
      hash_q <= new_hash;
      port_q <= new_port;
    end

    assign entry_store[j] = store_q;
    assign entry_gen[j] = gen_q;
    assign entry_token[j] = token_q;
    assign entry_addr[j] = addr_q;
    assign entry_mask[j] = mask_q;
    assign entry_hash[j] = hash_q;
    assign entry_port[j] = port_q;
  end

  // entry state
  for (genvar j = 0; j < N; j++) begin : g_state
    logic wake;

    assign wake = (wait_dependence_q[j] && entry_safe[j]) || (|(wait_fill_q[j] & miss_complete));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q[j] <= 1'b0;
        released_q[j] <= 1'b0;
        issued_q[j] <= 1'b0;
        ready_q[j] <= 1'b0;
        wait_dependence_q[j] <= 1'b0;
        wait_fill_q[j] <= 2'b00;
      end else begin
        released_q[j] <= free_now[j];
        if (written_entry[j]) begin
          valid_q[j] <= 1'b1;
        end else if (free_now[j]) begin
          valid_q[j] <= 1'b0;
        end
        if (arrival_target[j]) begin
          issued_q[j] <= (issued_q[j] && !allocate) || (!source_store && issue);
          ready_q[j] <= !source_store && no_credit;
          wait_dependence_q[j] <= !source_store && wait_dependence;
          wait_fill_q[j] <= (!source_store && wait_fill) ? arrival_fill_busy : 2'b00;
        end else if (merge_target[j]) begin
          ready_q[j] <= (merge_wait == 2'b00);
          wait_fill_q[j] <= merge_wait;
        end else begin
          ready_q[j] <= (ready_q[j] && !(pick_load && read_select[j])) || wake;
          wait_dependence_q[j] <= wait_dependence_q[j] && !entry_safe[j];
          if (|(wait_fill_q[j] & miss_complete)) begin
            wait_fill_q[j] <= 2'b00;
          end
        end
      end
    end
  end

  // named blocks are dropped in this slice until their slot goes inactive
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot_active[s]) begin
          dropped_q[s] <= 1'b0;
        end else if (overflow && youngest_slot[s]) begin
          dropped_q[s] <= 1'b1;
        end
      end
    end
  end

  // arrival register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e3_load_q <= 1'b0;
      e3_store_q <= 1'b0;
      e3_overflow_q <= 1'b0;
      e3_unissued_q <= 1'b0;
    end else begin
      e3_load_q <= load_apply && issue;
      e3_store_q <= allocate && source_store;
      e3_overflow_q <= overflow;
      e3_unissued_q <= reserve && !issue;
    end
  end

  always_ff @(posedge clk) begin
    e3_overflow_slot_q <= youngest_index;
    e3_overflow_gen_q <= slot_gen[youngest_index];
    e3_entry_q <= allocate ? allocate_index : replay_entry_q;
    e3_token_q <= source_token;
    e3_gen_q <= source_gen;
    e3_port_q <= source_port;
    e3_addr_q <= source_addr;
    e3_mask_q <= source_mask;
    e3_remaining_q <= source_remaining;
    e3_continue_q <= source_continue;
    e3_union_q <= store_union;
    e3_select_q <= forward_select | violation_select;
  end

  // fields of the selected store or load
  always_comb begin
    picked_mask = '0;
    picked_token = '0;
    picked_gen = 1'b0;
    picked_hash = '0;
    for (int j = 0; j < N; j++) begin
      if (e3_select_q[j]) begin
        picked_mask = picked_mask | entry_mask[j];
        picked_token = picked_token | entry_token[j];
        picked_gen = picked_gen | entry_gen[j];
        picked_hash = picked_hash | entry_hash[j];
      end
    end
  end

  assign picked_index = encode(e3_select_q);
  assign picked_alive = slot_active[picked_token[7:5]] && (slot_gen[picked_token[7:5]] == picked_gen) && !dropped_q[picked_token[7:5]];
  assign e3_alive = slot_active[e3_token_q[7:5]] && (slot_gen[e3_token_q[7:5]] == e3_gen_q) && !dropped_q[e3_token_q[7:5]];
  assign overflow_alive = slot_active[e3_overflow_slot_q] && (slot_gen[e3_overflow_slot_q] == e3_overflow_gen_q);

  // bytes from the selected store, and whether another older store covers what is left
  assign forwarded = e3_remaining_q & picked_mask;
  assign left = e3_remaining_q & ~forwarded;
  assign final_pass = !(|(e3_union_q & left));

  // a store writes its data at the end of its arrival cycle, and forwarding loads read a cycle later
  assign data_write = allocate && source_store;
  assign data_write_entry = allocate_index;
  assign data_write_data = new_data;
  assign data_write_mask = new_mask;
  assign data_read = e3_load_q && (|e3_select_q);
  assign data_read_entry = picked_index;

  // arrival and violation reports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arr_valid <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      arr_valid <= e3_store_q && e3_alive;
      evt_valid <= (e3_store_q && (|e3_select_q) && picked_alive) || (e3_overflow_q && overflow_alive);
    end
  end

  // the arrival report shares the bank stage's token register
  assign arr_token = e4_token_q;
  assign arr_gen = e4_gen_q;

  always_ff @(posedge clk) begin
    evt_overflow <= e3_overflow_q;
    evt_token <= e3_overflow_q ? {e3_overflow_slot_q, 5'd0} : picked_token;
    evt_gen <= e3_overflow_q ? e3_overflow_gen_q : picked_gen;
    evt_hash <= e3_overflow_q ? 10'd0 : picked_hash;
  end

  // bank register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      e4_load_q <= 1'b0;
    end else begin
      e4_load_q <= e3_load_q;
    end
  end

  always_ff @(posedge clk) begin
    e4_entry_q <= e3_entry_q;
    e4_token_q <= e3_token_q;
    e4_gen_q <= e3_gen_q;
    e4_port_q <= e3_port_q;
    e4_addr_q <= e3_addr_q;
    e4_mask_q <= e3_mask_q;
    e4_collected_q <= e3_mask_q & ~e3_remaining_q;
    e4_forwarded_q <= forwarded;
    e4_left_q <= left;
    e4_final_q <= final_pass;
    e4_continue_q <= e3_continue_q;
  end

  // merge the forwarded bytes over earlier passes and the bank
  for (genvar b = 0; b < 8; b++) begin : g_merge
    assign merged[8*b +: 8] = e4_forwarded_q[b] ? data_read_data[8*b +: 8] : (e4_collected_q[b] ? partial_q[8*b +: 8] : (e4_left_q[b] ? bank_data[8*b +: 8] : 8'd0));
  end

  assign e4_alive = slot_active[e4_token_q[7:5]] && (slot_gen[e4_token_q[7:5]] == e4_gen_q) && !dropped_q[e4_token_q[7:5]];
  assign need_bank = |e4_left_q;
  assign respond = e4_load_q && e4_alive && e4_final_q && (!need_bank || bank_hit);
  assign continue_pass = e4_load_q && e4_alive && !e4_final_q;
  assign replay_free = !replay_valid_q || replay_take;
  assign continue_ok = continue_pass && replay_free && (!partial_busy_q || e4_continue_q);
  assign missed = e4_load_q && e4_alive && e4_final_q && need_bank && !bank_hit;
  assign credit_return = e4_load_q && !respond && !continue_ok;

  // a load that missed waits for its own fill, for the fill in its set, or for either when both are busy
  assign miss_allocate = missed;
  assign miss_line = e4_addr_q[31:6];

  always_comb begin
    if (!missed) begin
      merge_wait = 2'b00;
    end else if (miss_grant) begin
      merge_wait = miss_grant_id ? 2'b10 : 2'b01;
    end else if (|miss_set_busy) begin
      merge_wait = miss_set_busy;
    end else if (miss_all_busy) begin
      merge_wait = 2'b11;
    end else begin
      merge_wait = 2'b00;
    end
  end

  for (genvar j = 0; j < N; j++) begin : g_merge_target
    assign merge_target[j] = e4_load_q && e4_alive && !respond && !continue_ok && (e4_entry_q == INDEX'(j));
  end

  // bytes gathered by earlier passes, held for one load at a time
  assign continue_dropped = replay_drop && replay_continue_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_busy_q <= 1'b0;
    end else if (continue_ok) begin
      partial_busy_q <= 1'b1;
    end else if ((e4_load_q && e4_continue_q) || continue_dropped) begin
      partial_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (continue_ok) begin
      partial_q <= merged;
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      stat_hit <= 1'b0;
    end else begin
      rsp_valid <= respond;
      stat_hit <= respond && bank_hit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_port <= e4_port_q;
    rsp_token <= e4_token_q;
    rsp_gen <= e4_gen_q;
    rsp_data <= merged;
  end

  // response credits, reserved at a load's first pass and returned when it waits or its later pass is dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= CREDIT'(RESPONSE_CREDITS);
    end else begin
      credits_q <= credits_q + CREDIT'(rsp_credit) + CREDIT'(credit_return) + CREDIT'(e3_unissued_q) + CREDIT'(continue_dropped) - CREDIT'(reserve);
    end
  end

  // oldest entry ready to replay, or the drain's oldest marked store
  assign replay_candidate = valid_q & ready_q;
  assign read_candidate = drain_reading ? drain_candidate : replay_candidate;

  lsq_slice_age_select #(
    .YOUNGEST (1'b0)
  ) u_read (
    .candidate (read_candidate),
    .older     (older),
    .select    (read_select)
  );

  assign read_index = encode(read_select);
  assign read_gen = |(read_select & entry_gen);

  for (genvar b = 0; b < 8; b++) begin : g_read_byte
    for (genvar j = 0; j < N; j++) begin : g_entry
      assign token_column[b][j] = entry_token[j][b];
    end
    assign read_token[b] = |(read_select & token_column[b]);
    assign read_mask[b] = |(read_select & mask_column[b]);
  end

  for (genvar b = 3; b < 32; b++) begin : g_read_addr
    for (genvar j = 0; j < N; j++) begin : g_entry
      assign addr_column[b][j] = entry_addr[j][b];
    end
    assign read_addr[b] = |(read_select & addr_column[b]);
  end

  for (genvar b = 0; b < 2; b++) begin : g_read_port
    for (genvar j = 0; j < N; j++) begin : g_entry
      assign port_column[b][j] = entry_port[j][b];
    end
    assign read_port[b] = |(read_select & port_column[b]);
  end

  assign pick_load = !drain_reading && !continue_ok && replay_free && (|replay_candidate) && (credits_q != '0);

  // a held replay is dropped in any cycle its slot is not alive, because the
  // generation bit alone cannot tell two dispatches apart
  assign replay_drop = replay_valid_q && !source_alive;

  // replay register, a load's next pass ahead of a replay from the queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_valid_q <= 1'b0;
      replay_continue_q <= 1'b0;
    end else if (continue_ok) begin
      replay_valid_q <= 1'b1;
      replay_continue_q <= 1'b1;
    end else if (pick_load) begin
      replay_valid_q <= 1'b1;
      replay_continue_q <= 1'b0;
    end else if (replay_take || replay_drop) begin
      replay_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (continue_ok) begin
      replay_entry_q <= e4_entry_q;
      replay_token_q <= e4_token_q;
      replay_gen_q <= e4_gen_q;
      replay_port_q <= e4_port_q;
      replay_addr_q <= e4_addr_q;
      replay_mask_q <= e4_mask_q;
      replay_remaining_q <= e4_left_q;
    end else if (pick_load) begin
      replay_entry_q <= read_index;
      replay_token_q <= read_token;
      replay_gen_q <= read_gen;
      replay_port_q <= read_port;
      replay_addr_q <= read_addr;
      replay_mask_q <= read_mask;
      replay_remaining_q <= read_mask;
    end
  end

  assign entry_valid = valid_q;

  for (genvar j = 0; j < N; j++) begin : g_slot_out
    assign entry_slot[j] = entry_token[j][7:5];
  end

  function automatic logic [INDEX-1:0] encode(input logic [N-1:0] onehot);
    encode = '0;
    for (int j = 0; j < N; j++) begin
      if (onehot[j]) begin
        encode = encode | INDEX'(j);
      end
    end
  endfunction

  function automatic logic [N-1:0] decode(input logic [INDEX-1:0] index);
    decode = '0;
    decode[index] = 1'b1;
  endfunction

endmodule
