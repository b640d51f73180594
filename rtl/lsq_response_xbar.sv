module lsq_response_xbar
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // responses from the slices
  input  logic [SLICES-1:0]        slice_rsp_valid,
  input  logic [SLICES-1:0][1:0]   slice_rsp_port,
  input  logic [SLICES-1:0][7:0]   slice_rsp_token,
  input  logic [SLICES-1:0]        slice_rsp_gen,
  input  logic [SLICES-1:0][63:0]  slice_rsp_data,
  output logic [SLICES-1:0]        slice_rsp_credit,

  // slot state of the next cycle
  input  logic [SLOTS-1:0] slot_active_next,
  input  logic [SLOTS-1:0] slot_gen_next,

  // response ports
  output logic [PORTS-1:0]        rsp_valid,
  output logic [PORTS-1:0][63:0]  rsp_data,
  output logic [PORTS-1:0][7:0]   rsp_token
);

  localparam int DEPTH = RESPONSE_CREDITS;

  logic [SLICES-1:0][PORTS-1:0] head_request;
  logic [SLICES-1:0][7:0]   head_token;
  logic [SLICES-1:0][63:0]  head_data;
  logic [SLICES-1:0][PORTS-1:0] slice_grant;

  // response buffer of each slice
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] write_pointer;
    logic [DEPTH-1:0] read_pointer;
    logic [DEPTH-1:0] write;
    logic [DEPTH-1:0] stale;
    logic [PORTS-1:0][DEPTH-1:0] entry_for_port;
    logic [DEPTH-1:0][7:0]  entry_token;
    logic [DEPTH-1:0][63:0] entry_data;
    logic       head_valid;
    logic       head_stale;
    logic       pop;

    assign write = write_pointer & {DEPTH{slice_rsp_valid[k]}};

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [PORTS-1:0] stored_port;
      logic [7:0]       stored_token;
      logic             stored_gen;
      logic [63:0]      stored_data;
      logic [2:0]       slot;
      logic             gen;
      logic             gone;

      lsq_clock_gate u_gate (
        .clk         (clk),
        .enable      (write[e]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_port <= PORTS'(1) << slice_rsp_port[k];
        stored_token <= slice_rsp_token[k];
        stored_gen <= slice_rsp_gen[k];
        stored_data <= slice_rsp_data[k];
      end

      for (genvar p = 0; p < PORTS; p++) begin : g_port
        assign entry_for_port[p][e] = stored_port[p];
      end

      assign entry_token[e] = stored_token;
      assign entry_data[e] = stored_data;

      // a response of a flushed block is dropped when it reaches the head, and it
      // stays stale even if its slot is dispatched again with the same generation bit
      assign slot = write[e] ? slice_rsp_token[k][7:5] : stored_token[7:5];
      assign gen = write[e] ? slice_rsp_gen[k] : stored_gen;
      assign gone = !slot_active_next[slot] || (slot_gen_next[slot] != gen);

      always_ff @(posedge clk) begin
        stale[e] <= gone || (stale[e] && !write[e]);
      end
    end

    // buffer head, offered to the port it belongs to
    always_comb begin
      head_token[k] = '0;
      head_data[k] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_token[k] = head_token[k] | ({8{read_pointer[e]}} & entry_token[e]);
        head_data[k] = head_data[k] | ({64{read_pointer[e]}} & entry_data[e]);
      end
    end

    assign head_valid = |(valid & read_pointer);
    assign head_stale = |(stale & read_pointer);
    assign pop = head_valid && (head_stale || (|slice_grant[k]));

    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign head_request[k][p] = |(valid & ~stale & read_pointer & entry_for_port[p]);
    end

    // pointers and credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
        write_pointer <= DEPTH'(1);
        read_pointer <= DEPTH'(1);
        slice_rsp_credit[k] <= 1'b0;
      end else begin
        valid <= (valid & ~(read_pointer & {DEPTH{pop}})) | write;
        if (slice_rsp_valid[k]) begin
          write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
        end
        if (pop) begin
          read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
        end
        slice_rsp_credit[k] <= pop;
      end
    end
  end

  // one response per port, round robin over the slices
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] grant;
    logic [1:0] slice;
    logic       found;
    logic [1:0] first_slice;
    logic [63:0] data;
    logic [7:0]  token;

    for (genvar k = 0; k < SLICES; k++) begin : g_request
      assign request[k] = head_request[k][p];
      assign slice_grant[k][p] = grant[k];
    end

    lsq_spine_pick #(
      .INDEX_WIDTH (2)
    ) u_pick (
      .request (request),
      .first   (first_slice),
      .grant   (grant),
      .index   (slice),
      .found   (found)
    );

    always_comb begin
      data = '0;
      token = '0;
      for (int k = 0; k < SLICES; k++) begin
        data = data | ({64{grant[k]}} & head_data[k]);
        token = token | ({8{grant[k]}} & head_token[k]);
      end
    end

    // port output register
    always_ff @(posedge clk) begin
      rsp_data[p] <= data;
      rsp_token[p] <= token;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[p] <= 1'b0;
        first_slice <= 2'd0;
      end else begin
        rsp_valid[p] <= found;
        if (found) begin
          first_slice <= slice + 2'd1;
        end
      end
    end
  end

endmodule
