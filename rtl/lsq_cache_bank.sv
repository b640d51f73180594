module lsq_cache_bank (
  input  logic        clk,
  input  logic        reset_n,

  // fill beats, which always take the bank
  input  logic        fill_write,
  input  logic        fill_way,
  input  logic [5:0]  fill_set,
  input  logic [2:0]  fill_beat,
  input  logic [63:0] fill_data,
  input  logic        fill_last,
  input  logic [17:0] fill_tag,

  // drain lookups and writes
  input  logic        drain_lookup,
  input  logic        drain_read_data,
  input  logic        drain_write,
  input  logic        drain_write_valid,
  input  logic        drain_way,
  input  logic [31:3] drain_addr,
  input  logic [63:0] drain_data,
  output logic        drain_grant,

  // load lookups from the arrival stage
  output logic        arrival_ready,
  input  logic        arrival_lookup,
  input  logic [31:3] arrival_addr,

  // lookup result, registered one cycle after the lookup
  output logic        result_hit,
  output logic        result_way,
  output logic [63:0] result_data,

  // valid and lru state
  input  logic [5:0]  victim_set,
  output logic        victim_way,
  input  logic [5:0]  check_set,
  input  logic        check_way,
  output logic        check_valid,
  input  logic        clear_valid,
  input  logic [5:0]  clear_set,
  input  logic        clear_way
);

  logic        drain_request;
  logic        lookup;
  logic        lookup_data;
  logic        lookup_load;
  logic [31:3] access_addr;
  logic [7:0]  row;
  logic [63:0] write_data;
  logic [3:0]  data_enable;
  logic [3:0]  data_write;
  logic [63:0] data_out [4];
  logic [1:0]  tag_enable;
  logic [1:0]  tag_write;
  logic [20:0] tag_out [2];
  logic [20:0] tag_in;
  logic [5:0]  tag_row;

  logic        lookup_q;
  logic        lookup_load_q;
  logic [17:0] lookup_tag_q;
  logic [5:0]  lookup_set_q;
  logic [1:0]  hit;
  logic [63:0] hit_data;

  logic [1:0]  valid_q [64];
  logic [63:0] lru_q;

  // one access a cycle, a fill beat first, then the drain, then the arrival stage
  assign drain_request = drain_lookup || drain_write;
  assign drain_grant = !fill_write;
  assign arrival_ready = !fill_write && !drain_request;

  assign lookup = fill_write ? 1'b0 : (drain_request ? drain_lookup : arrival_lookup);
  assign lookup_data = drain_request ? drain_read_data : 1'b1;
  assign lookup_load = !drain_request;
  assign access_addr = drain_request ? drain_addr : arrival_addr;
  assign write_data = fill_write ? fill_data : drain_data;

  assign row = fill_write ? {fill_set[4:0], fill_beat} : {access_addr[12:8], access_addr[5:3]};

  // way w in data macros 2w and 2w+1, chosen by address bit 13
  for (genvar m = 0; m < 4; m++) begin : g_data
    localparam bit WAY = m[1];
    localparam bit HALF = m[0];

    assign data_write[m] = fill_write ? ((fill_way == WAY) && (fill_set[5] == HALF)) : (drain_write && drain_write_valid && (drain_way == WAY) && (drain_addr[13] == HALF));
    assign data_enable[m] = data_write[m] || (lookup && lookup_data && (access_addr[13] == HALF));

    lsq_sram_256x64 u_data (
      .clk        (clk),
      .enable     (data_enable[m]),
      .write      (data_write[m]),
      .address    (row),
      .write_data (write_data),
      .read_data  (data_out[m])
    );
  end

  // tag macros, one per way
  assign tag_in = {3'b000, fill_tag};
  assign tag_row = fill_write ? fill_set : access_addr[13:8];

  for (genvar w = 0; w < 2; w++) begin : g_tag
    assign tag_write[w] = fill_write && fill_last && (fill_way == w);
    assign tag_enable[w] = tag_write[w] || lookup;

    lsq_sram_64x21 u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (tag_row),
      .write_data (tag_in),
      .read_data  (tag_out[w])
    );
  end

  // lookup address held for the compare
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    lookup_load_q <= lookup_load;
    lookup_tag_q <= access_addr[31:14];
    lookup_set_q <= access_addr[13:8];
  end

  // tag compare and way select
  for (genvar w = 0; w < 2; w++) begin : g_hit
    assign hit[w] = valid_q[lookup_set_q][w] && (tag_out[w][17:0] == lookup_tag_q);
  end

  assign hit_data = hit[1] ? data_out[{1'b1, lookup_set_q[5]}] : data_out[{1'b0, lookup_set_q[5]}];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_hit <= 1'b0;
    end else if (lookup_q) begin
      result_hit <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q) begin
      result_way <= hit[1];
      result_data <= hit_data;
    end
  end

  // valid and lru bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < 64; s++) begin
        valid_q[s] <= 2'b00;
      end
      lru_q <= '0;
    end else begin
      if (clear_valid) begin
        valid_q[clear_set][clear_way] <= 1'b0;
      end
      if (fill_write && fill_last) begin
        valid_q[fill_set][fill_way] <= 1'b1;
        lru_q[fill_set] <= !fill_way;
      end else if (lookup_q && lookup_load_q && (|hit)) begin
        lru_q[lookup_set_q] <= !hit[1];
      end
    end
  end

  // the lru way is the victim, which is also the invalid way whenever only one is valid
  assign victim_way = lru_q[victim_set];
  assign check_valid = valid_q[check_set][check_way];

endmodule
