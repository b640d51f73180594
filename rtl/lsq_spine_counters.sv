module lsq_spine_counters
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // events counted
  input  logic        count_commit,
  input  logic        count_violation,
  input  logic        count_overflow,
  input  logic        count_flush,
  input  logic [SLICES-1:0] slice_stat_hit,
  input  logic [SLICES-1:0] slice_stat_miss,
  input  logic [PORTS-1:0]  port_accepted,

  // control from the AXI domain
  input  logic [1:0]  control,
  input  logic [1:0]  command,

  // configuration toward the slices
  output logic [SLICES-1:0] slice_cfg_pred_en,
  output logic [SLICES-1:0] slice_cfg_pred_auto,
  output logic [SLICES-1:0] slice_cfg_pred_clear,

  // counter values
  output logic [31:0] commits,
  output logic [31:0] violations,
  output logic [31:0] overflows,
  output logic [31:0] flushes,
  output logic [31:0] load_hits,
  output logic [31:0] load_misses,
  output logic [31:0] operations,
  output logic [31:0] cycles
);

  logic        counted_commit;
  logic        counted_violation;
  logic        counted_overflow;
  logic        counted_flush;
  logic [SLICES-1:0] stat_hit;
  logic [SLICES-1:0] stat_miss;
  logic [1:0]  command_seen;
  logic [1:0]  command_pulse;
  logic [2:0]  hit_count;
  logic [2:0]  miss_count;
  logic [PORTS-1:0] accepted_seen;
  logic [2:0]  accepted_count;

  // an AXI command lasts two core cycles, so only its first is taken
  // command_seen leaves reset set, so that a command still held as the core leaves reset has no effect
  assign command_pulse = command & ~command_seen;

  always_comb begin
    hit_count = '0;
    miss_count = '0;
    for (int k = 0; k < SLICES; k++) begin
      hit_count = hit_count + 3'(stat_hit[k]);
      miss_count = miss_count + 3'(stat_miss[k]);
    end
  end

  always_comb begin
    accepted_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      accepted_count = accepted_count + 3'(accepted_seen[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_commit <= 1'b0;
      counted_violation <= 1'b0;
      counted_overflow <= 1'b0;
      counted_flush <= 1'b0;
      stat_hit <= '0;
      stat_miss <= '0;
      command_seen <= '1;
      commits <= '0;
      violations <= '0;
      overflows <= '0;
      flushes <= '0;
      load_hits <= '0;
      load_misses <= '0;
      accepted_seen <= '0;
      operations <= '0;
      cycles <= '0;
    end else begin
      counted_commit <= count_commit;
      counted_violation <= count_violation;
      counted_overflow <= count_overflow;
      counted_flush <= count_flush;
      stat_hit <= slice_stat_hit;
      stat_miss <= slice_stat_miss;
      command_seen <= command;
      accepted_seen <= port_accepted;
      if (command_pulse[1]) begin
        commits <= '0;
        violations <= '0;
        overflows <= '0;
        flushes <= '0;
        load_hits <= '0;
        load_misses <= '0;
        operations <= '0;
        cycles <= '0;
      end else begin
        commits <= commits + 32'(counted_commit);
        violations <= violations + 32'(counted_violation);
        overflows <= overflows + 32'(counted_overflow);
        flushes <= flushes + 32'(counted_flush);
        load_hits <= load_hits + 32'(hit_count);
        load_misses <= load_misses + 32'(miss_count);
        operations <= operations + 32'(accepted_count);
        cycles <= cycles + 32'd1;
      end
    end
  end

  // configuration registers, one set per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cfg_pred_en <= '0;
      slice_cfg_pred_auto <= '0;
      slice_cfg_pred_clear <= '0;
    end else begin
      slice_cfg_pred_en <= {SLICES{control[0]}};
      slice_cfg_pred_auto <= {SLICES{control[1]}};
      slice_cfg_pred_clear <= {SLICES{command_pulse[0]}};
    end
  end

endmodule
