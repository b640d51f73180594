module lsq_miss_unit
  import lsq_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // line checks of the arrival stage and the drain
  input  logic [31:6] arrival_line,
  output logic [1:0]  arrival_busy,
  input  logic [31:6] drain_line,
  output logic        drain_busy,
  input  logic        drain_hold,

  // allocation by a load that missed
  input  logic        allocate,
  input  logic [31:6] allocate_line,
  output logic        allocate_grant,
  output logic        allocate_id,
  output logic [1:0]  set_busy,
  output logic        all_busy,

  // victim and its valid bit
  output logic [5:0]  victim_set,
  input  logic        victim_way,
  output logic        clear_valid,
  output logic [5:0]  clear_set,
  output logic        clear_way,

  // fill beats toward the bank
  output logic        fill_write,
  output logic        fill_way,
  output logic [5:0]  fill_set,
  output logic [2:0]  fill_beat,
  output logic [63:0] fill_data,
  output logic        fill_last,
  output logic [17:0] fill_tag,
  output logic [1:0]  complete,

  // spine
  input  logic        miss_credit,
  input  logic        fill_valid,
  input  logic [63:0] fill_beat_data,
  input  logic        fill_miss,
  input  logic        fill_beat_last,
  output logic        miss_valid,
  output logic [31:6] miss_addr,
  output logic        miss_id,
  output logic        stat_miss
);

  logic [1:0]  busy_q;
  logic [31:6] line_q [2];
  logic [1:0]  way_q;
  logic [2:0]  beat_q [2];
  logic [1:0]  credits_q;
  logic [1:0]  busy_after;
  logic [1:0]  same_line;
  logic [1:0]  set_taken;
  logic        held;
  logic        free_id;

  // a register whose last beat is written now counts as free
  assign busy_after = busy_q & ~complete;

  for (genvar m = 0; m < 2; m++) begin : g_check
    assign arrival_busy[m] = busy_after[m] && (line_q[m] == arrival_line);
    assign set_taken[m] = busy_q[m] && (line_q[m][13:8] == allocate_line[13:8]);
    assign set_busy[m] = set_taken[m] && !complete[m];
    assign same_line[m] = busy_after[m] && (line_q[m] == drain_line);
  end

  assign drain_busy = |same_line;
  assign all_busy = &busy_after;

  // a miss needs a credit and a line that no drain holds, and a set whose fill ends in this
  // cycle is retried rather than allocated, so that a line never lands in both ways
  assign held = drain_hold && (drain_line == allocate_line);
  assign free_id = busy_q[0];
  assign allocate_grant = allocate && !(|set_taken) && !(&busy_q) && (credits_q != 2'd0) && !held;
  assign allocate_id = free_id;

  assign victim_set = allocate_line[13:8];
  assign clear_valid = allocate_grant;
  assign clear_set = allocate_line[13:8];
  assign clear_way = victim_way;

  // fill beats
  assign fill_write = fill_valid && busy_q[fill_miss];
  assign fill_way = way_q[fill_miss];
  assign fill_set = line_q[fill_miss][13:8];
  assign fill_beat = beat_q[fill_miss];
  assign fill_data = fill_beat_data;
  assign fill_last = fill_beat_last;
  assign fill_tag = line_q[fill_miss][31:14];

  for (genvar m = 0; m < 2; m++) begin : g_complete
    assign complete[m] = fill_write && fill_beat_last && (fill_miss == 1'(m));
  end

  // miss registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= '0;
      credits_q <= 2'(MISS_CREDITS);
      beat_q[0] <= '0;
      beat_q[1] <= '0;
    end else begin
      credits_q <= credits_q + 2'(miss_credit) - 2'(allocate_grant);
      for (int m = 0; m < 2; m++) begin
        if (allocate_grant && (free_id == 1'(m))) begin
          busy_q[m] <= 1'b1;
          beat_q[m] <= '0;
        end else if (complete[m]) begin
          busy_q[m] <= 1'b0;
        end else if (fill_write && (fill_miss == 1'(m))) begin
          beat_q[m] <= beat_q[m] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (allocate_grant && (free_id == 1'(m))) begin
        line_q[m] <= allocate_line;
        way_q[m] <= victim_way;
      end
    end
  end

  // miss request, sent as the register is taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= allocate_grant;
    end
  end

  assign stat_miss = miss_valid;

  always_ff @(posedge clk) begin
    if (allocate_grant) begin
      miss_addr <= allocate_line;
      miss_id <= free_id;
    end
  end

endmodule
