module lsq_dep_predictor (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_mode,
  input  logic       enable,
  input  logic       auto_clear,
  input  logic       clear,
  input  logic [9:0] read_hash,
  output logic       dependent,
  input  logic       train,
  input  logic [9:0] train_hash
);

  logic [15:0] period_q;
  logic        clear_q;
  logic [31:0] train_group;
  logic [31:0] train_bit;
  logic [31:0] group_clock;
  logic [31:0] bits_q [32];
  logic [31:0] read_group;

  // clear period
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period_q <= '0;
    end else begin
      period_q <= period_q + 16'd1;
    end
  end

  // the clear is registered to drive 1,024 bits, and still wins over training in its cycle
  always_ff @(posedge clk) begin
    clear_q <= !reset_n || clear || (auto_clear && (&period_q));
  end

  always_comb begin
    train_group = '0;
    train_bit = '0;
    train_group[train_hash[9:5]] = train;
    train_bit[train_hash[4:0]] = 1'b1;
  end

  // each group of 32 bits is clocked only when trained or cleared
  for (genvar g = 0; g < 32; g++) begin : g_group
    lsq_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_q || train_group[g]),
      .test_enable (test_mode),
      .gated_clk   (group_clock[g])
    );

    logic [31:0] stored_q;

    always_ff @(posedge group_clock[g]) begin
      stored_q <= clear_q ? 32'd0 : (stored_q | train_bit);
    end

    assign bits_q[g] = stored_q;
  end

  // prediction
  assign read_group = bits_q[read_hash[9:5]];
  assign dependent = enable && read_group[read_hash[4:0]];

endmodule
