module lsq_request_xbar
  import lsq_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // ingress entries of every port
  input  logic [PORTS-1:0][SLICES-1:0]              offer,
  input  logic [PORTS-1:0][SLICES-1:0][ENTRIES-1:0] oldest,
  output logic [PORTS-1:0][ENTRIES-1:0]             take,
  input  logic [PORTS-1:0][ENTRIES-1:0]             entry_store,
  input  logic [PORTS-1:0][ENTRIES-1:0][31:3]       entry_addr,
  input  logic [PORTS-1:0][ENTRIES-1:0][63:0]       entry_data,
  input  logic [PORTS-1:0][ENTRIES-1:0][7:0]        entry_mask,
  input  logic [PORTS-1:0][ENTRIES-1:0][7:0]        entry_token,
  input  logic [PORTS-1:0][ENTRIES-1:0][9:0]        entry_hash,

  // slot generations
  input  logic [SLOTS-1:0] slot_gen,

  // requests toward the slices
  output logic [SLICES-1:0]        slice_req_valid,
  output logic [SLICES-1:0]        slice_req_store,
  output logic [SLICES-1:0][31:3]  slice_req_addr,
  output logic [SLICES-1:0][63:0]  slice_req_data,
  output logic [SLICES-1:0][7:0]   slice_req_mask,
  output logic [SLICES-1:0][7:0]   slice_req_token,
  output logic [SLICES-1:0]        slice_req_gen,
  output logic [SLICES-1:0][9:0]   slice_req_hash,
  output logic [SLICES-1:0][1:0]   slice_req_port,
  input  logic [SLICES-1:0]        slice_req_credit
);

  localparam int SOURCES = PORTS * ENTRIES;
  localparam int PAYLOAD = 121;
  localparam int CREDIT = $clog2(REQUEST_CREDITS + 1);

  logic [SOURCES-1:0][PAYLOAD-1:0] source;
  logic [SOURCES-1:0][SLICES-1:0]  source_select;

  // payload of every ingress entry, with the generation of its slot
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic gen;

      assign gen = slot_gen[entry_token[p][i][7:5]];
      assign source[p * ENTRIES + i] = {entry_store[p][i], entry_addr[p][i], entry_data[p][i], entry_mask[p][i], entry_token[p][i], gen, entry_hash[p][i]};
      assign take[p][i] = |source_select[p * ENTRIES + i];
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic       credit_in;
    logic [CREDIT-1:0] credit;
    logic [CREDIT-1:0] credit_next;
    logic       credit_ok;
    logic [1:0] first_port;
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] grant;
    logic [1:0] port;
    logic       send;
    logic [SOURCES-1:0] select;
    logic [PAYLOAD-1:0] payload;

    // ports offering an entry, while the slice has credit
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign request[p] = offer[p][k] && credit_ok;
    end

    lsq_spine_pick #(
      .INDEX_WIDTH (2)
    ) u_pick (
      .request (request),
      .first   (first_port),
      .grant   (grant),
      .index   (port),
      .found   (send)
    );

    // sixteen-to-one payload mux
    for (genvar p = 0; p < PORTS; p++) begin : g_select
      for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        assign select[p * ENTRIES + i] = grant[p] && oldest[p][k][i];
        assign source_select[p * ENTRIES + i][k] = select[p * ENTRIES + i];
      end
    end

    always_comb begin
      payload = '0;
      for (int s = 0; s < SOURCES; s++) begin
        payload = payload | ({PAYLOAD{select[s]}} & source[s]);
      end
    end

    // request register toward the slice
    always_ff @(posedge clk) begin
      {slice_req_store[k], slice_req_addr[k], slice_req_data[k], slice_req_mask[k], slice_req_token[k], slice_req_gen[k], slice_req_hash[k]} <= payload;
      slice_req_port[k] <= port;
    end

    // credits and round robin
    assign credit_next = credit + CREDIT'(credit_in) - CREDIT'(send);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_req_valid[k] <= 1'b0;
        credit_in <= 1'b0;
        credit <= CREDIT'(REQUEST_CREDITS);
        credit_ok <= 1'b1;
        first_port <= 2'd0;
      end else begin
        slice_req_valid[k] <= send;
        credit_in <= slice_req_credit[k];
        credit <= credit_next;
        credit_ok <= (credit_next != '0);
        if (send) begin
          first_port <= port + 2'd1;
        end
      end
    end
  end

endmodule
