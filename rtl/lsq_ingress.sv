module lsq_ingress
  import lsq_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_store,
  input  logic [31:3] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_mask,
  input  logic [7:0]  req_token,
  input  logic [9:0]  req_hash,
  output logic        accepted,

  // slot state of the next cycle
  input  logic [SLOTS-1:0] slot_active_next,

  // entries offered to the request crossbar
  output logic [SLICES-1:0]              offer,
  output logic [SLICES-1:0][ENTRIES-1:0] oldest,
  input  logic [ENTRIES-1:0]             take,
  output logic [ENTRIES-1:0]             entry_store,
  output logic [ENTRIES-1:0][31:3]       entry_addr,
  output logic [ENTRIES-1:0][63:0]       entry_data,
  output logic [ENTRIES-1:0][7:0]        entry_mask,
  output logic [ENTRIES-1:0][7:0]        entry_token,
  output logic [ENTRIES-1:0][9:0]        entry_hash
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] free_next;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] write;
  logic               arriving;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0][ENTRIES-1:0] younger;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [SLICES-1:0][ENTRIES-1:0] candidate;
  logic [SLICES-1:0][ENTRIES-1:0] candidate_next;

  // allocation of the lowest free entry, chosen a cycle ahead from the next valid bits
  always_comb begin
    free_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid_next[i]) begin
        free_next = '0;
        free_next[i] = 1'b1;
      end
    end
  end

  assign write = write_select & {ENTRIES{req_valid}};

  // an entry is a candidate for its slice while its slot is in flight, so
  // an entry of a slot not in flight leaves without being offered
  assign arriving = slot_active_next[req_token[7:5]];

  always_comb begin
    valid = '0;
    for (int k = 0; k < SLICES; k++) begin
      valid = valid | candidate[k];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
    logic held;

    assign held = valid[i] && !take[i] && slot_active_next[entry_token[i][7:5]];
    assign valid_next[i] = write[i] ? arriving : held;

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      assign candidate_next[k][i] = write[i] ? (arriving && req_addr[7:6] == k) : (held && entry_addr[i][7:6] == k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      req_ready <= 1'b0;
      write_select <= '0;
    end else begin
      candidate <= candidate_next;
      req_ready <= !(&valid_next);
      write_select <= free_next;
    end
  end

  // accepted operation, for the OPERATIONS counter
  // Registered here, beside the port, so that req_valid gains only one gate input next to its port buffer.
  always_ff @(posedge clk) begin
    accepted <= req_valid && req_ready;
  end

  // age order: every later write is younger than an entry
  for (genvar j = 0; j < ENTRIES; j++) begin : g_age
    always_ff @(posedge clk) begin
      if (write[j]) begin
        younger[j] <= '0;
      end else begin
        younger[j] <= younger[j] | write;
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_column
      assign older[i][j] = younger[j][i];
    end
  end

  // oldest candidate for each slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    assign offer[k] = |candidate[k];

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign oldest[k][i] = candidate[k][i] && !(|(candidate[k] & older[i]));
    end
  end

  // entry storage, written from the pins
  // The entry chosen for the next write captures the pins in every cycle, valid or not, because
  // req_valid arrives too late for the clock gate's enable, whose clock pin sits at the root of the
  // entry's gated tree. A free entry's fields are never read.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        stored_store;
    logic [31:3] stored_addr;
    logic [63:0] stored_data;
    logic [7:0]  stored_mask;
    logic [7:0]  stored_token;
    logic [9:0]  stored_hash;

    lsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored_store <= req_store;
      stored_addr <= req_addr;
      stored_data <= req_data;
      stored_mask <= req_mask;
      stored_token <= req_token;
      stored_hash <= req_hash;
    end

    assign entry_store[i] = stored_store;
    assign entry_addr[i] = stored_addr;
    assign entry_data[i] = stored_data;
    assign entry_mask[i] = stored_mask;
    assign entry_token[i] = stored_token;
    assign entry_hash[i] = stored_hash;
  end

endmodule
