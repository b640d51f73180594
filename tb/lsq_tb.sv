`timescale 1ns/1ps

module lsq_tb;
  import lsq_pkg::*;
  import lsq_tb_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COMMITS = 12'h010;
  localparam logic [11:0] ADDR_VIOLATIONS = 12'h014;
  localparam logic [11:0] ADDR_OVERFLOWS = 12'h018;
  localparam logic [11:0] ADDR_FLUSHES = 12'h01C;
  localparam logic [11:0] ADDR_LOAD_HITS = 12'h020;
  localparam logic [11:0] ADDR_LOAD_MISSES = 12'h024;
  localparam logic [11:0] ADDR_OPERATIONS = 12'h028;
  localparam logic [11:0] ADDR_CYCLES = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5101;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // clocks and resets
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  real  period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // power-on window
  // Every flip-flop powers up at a random value and takes the reset only through the synchronizer,
  // so the models ignore the core outputs until the port registers have been reset.
  localparam int POWER_ON_EDGES = 3;  // two synchronizer stages and the port register
  int   power_on_edges = 0;
  logic power_on;

  always @(posedge clk) begin
    if ((!rst_n || power_on_edges > 0) && power_on_edges < POWER_ON_EDGES) begin
      power_on_edges <= power_on_edges + 1;
    end
  end

  assign power_on = power_on_edges < POWER_ON_EDGES;

  // design ports
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0]       req_store;
  logic [3:0][31:0] req_address;
  logic [3:0][63:0] req_data;
  logic [3:0][7:0]  req_mask;
  logic [3:0][7:0]  req_token;
  logic [3:0][9:0]  req_hash;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_data;
  logic [3:0][7:0]  rsp_token;
  logic        blk_valid;
  logic        blk_ready;
  logic [1:0]  blk_cmd;
  logic [2:0]  blk_slot;
  logic [31:0] blk_store_mask;
  logic        blk_evt_valid;
  logic [1:0]  blk_evt_kind;
  logic [2:0]  blk_evt_slot;
  logic [7:0]  blk_evt_token;
  logic [9:0]  blk_evt_hash;
  logic        l2_req_valid;
  logic        l2_req_ready;
  logic        l2_req_write;
  logic [31:0] l2_req_addr;
  logic [63:0] l2_req_data;
  logic [7:0]  l2_req_mask;
  logic [3:0]  l2_req_id;
  logic        l2_fill_valid;
  logic        l2_fill_ready;
  logic [63:0] l2_fill_data;
  logic [3:0]  l2_fill_id;
  logic        l2_fill_last;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  lsq_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_store     (req_store[0]),
    .req0_addr      (req_address[0]),
    .req0_data      (req_data[0]),
    .req0_mask      (req_mask[0]),
    .req0_token     (req_token[0]),
    .req0_hash      (req_hash[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_store     (req_store[1]),
    .req1_addr      (req_address[1]),
    .req1_data      (req_data[1]),
    .req1_mask      (req_mask[1]),
    .req1_token     (req_token[1]),
    .req1_hash      (req_hash[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_store     (req_store[2]),
    .req2_addr      (req_address[2]),
    .req2_data      (req_data[2]),
    .req2_mask      (req_mask[2]),
    .req2_token     (req_token[2]),
    .req2_hash      (req_hash[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_store     (req_store[3]),
    .req3_addr      (req_address[3]),
    .req3_data      (req_data[3]),
    .req3_mask      (req_mask[3]),
    .req3_token     (req_token[3]),
    .req3_hash      (req_hash[3]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp0_token     (rsp_token[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_data      (rsp_data[1]),
    .rsp1_token     (rsp_token[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_data      (rsp_data[2]),
    .rsp2_token     (rsp_token[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_data      (rsp_data[3]),
    .rsp3_token     (rsp_token[3]),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_cmd        (blk_cmd),
    .blk_slot       (blk_slot),
    .blk_store_mask (blk_store_mask),
    .blk_evt_valid  (blk_evt_valid),
    .blk_evt_kind   (blk_evt_kind),
    .blk_evt_slot   (blk_evt_slot),
    .blk_evt_token  (blk_evt_token),
    .blk_evt_hash   (blk_evt_hash),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_data    (l2_req_data),
    .l2_req_mask    (l2_req_mask),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_last   (l2_fill_last),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  lsq_array_model u_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .power_on       (power_on),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_store      (req_store),
    .req_address    (req_address),
    .req_data       (req_data),
    .req_mask       (req_mask),
    .req_token      (req_token),
    .req_hash       (req_hash),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_token      (rsp_token),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_cmd        (blk_cmd),
    .blk_slot       (blk_slot),
    .blk_store_mask (blk_store_mask),
    .evt_valid      (blk_evt_valid),
    .evt_kind       (blk_evt_kind),
    .evt_slot       (blk_evt_slot),
    .evt_token      (blk_evt_token),
    .evt_hash       (blk_evt_hash)
  );

  lsq_l2_model u_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .power_on    (power_on),
    .req_valid   (l2_req_valid),
    .req_ready   (l2_req_ready),
    .req_write   (l2_req_write),
    .req_address (l2_req_addr),
    .req_data    (l2_req_data),
    .req_mask    (l2_req_mask),
    .req_id      (l2_req_id),
    .fill_valid  (l2_fill_valid),
    .fill_ready  (l2_fill_ready),
    .fill_data   (l2_fill_data),
    .fill_id     (l2_fill_id),
    .fill_last   (l2_fill_last)
  );

  lsq_axi_master u_axi (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  // core reset rules at the ports
  int  edges_in_core_reset = 0;
  int  edges_after_core_reset = 0;
  bit  core_ready_seen = 1;
  int  core_resets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_core_reset++;
      edges_after_core_reset = 0;
      core_ready_seen = 0;
      if (edges_in_core_reset >= 5) begin
        if (req_ready != 0 || blk_ready || l2_fill_ready) begin
          fail($sformatf("a core ready is high %0d edges into the core reset (req %b, blk %0d, fill %0d)",
                         edges_in_core_reset, req_ready, blk_ready, l2_fill_ready));
        end
        if (rsp_valid != 0 || blk_evt_valid) begin
          fail("a response or event is valid while the core reset holds");
        end
      end
    end else begin
      if (edges_in_core_reset > 0) begin
        core_resets++;
        counter_baseline();
      end
      edges_in_core_reset = 0;
      edges_after_core_reset++;
      if (!core_ready_seen) begin
        if (req_ready != 0 || blk_ready || l2_fill_ready) begin
          core_ready_seen = 1;
          if (req_ready != 4'hF || !blk_ready || !l2_fill_ready) begin
            fail($sformatf("core readies did not rise together after the core reset (req %b, blk %0d, fill %0d)",
                           req_ready, blk_ready, l2_fill_ready));
          end
        end else begin
          if (rsp_valid != 0 || blk_evt_valid || l2_req_valid) begin
            fail("a core output is valid before the core readies rose after the reset");
          end
          if (edges_after_core_reset >= 5) begin
            core_ready_seen = 1;
            fail("core readies still low at the 5th clk edge after rst_n rose");
          end
        end
      end else if (!l2_fill_ready) begin
        fail("l2_fill_ready low outside a core reset");
      end
    end
  end

  // counters as the bench sees them
  int base_commits;
  int base_violations;
  int base_overflows;
  int base_flushes;
  int base_reads;

  function automatic void counter_baseline();
    base_commits = u_array.committed_events;
    base_violations = u_array.violation_events;
    base_overflows = u_array.overflow_events;
    base_flushes = u_array.flushes_accepted;
    base_reads = u_l2.reads_accepted;
  endfunction

  // OPERATIONS and CYCLES as the interface gives them
  // Edge e is the clk edge at which cycle reads e; every axi_clk edge is one of them. The bench counts
  // the request transfers itself: transfers_through[e] holds those accepted at edges 0 to e.
  longint transfers_through [$];
  longint transfers_total = 0;
  int     edges_taking [PORTS + 1] = '{default: 0};
  int     edges_refusing = 0;
  longint core_fall_edges [$];
  longint core_rise_edges [$];
  bit     rst_n_before = 1;

  always @(posedge clk) begin
    int taken;
    bit refused;
    taken = 0;
    refused = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        taken++;
      end
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b0 && rst_n && edges_after_core_reset > 4) begin
        refused = 1;
      end
    end
    if (longint'(transfers_through.size()) != cycle) begin
      fail($sformatf("bench: transfer count kept for %0d edges at edge %0d", transfers_through.size(), cycle));
    end
    transfers_total += taken;
    transfers_through.push_back(transfers_total);
    edges_taking[taken]++;
    edges_refusing += refused;
    if (!rst_n && rst_n_before) begin
      core_fall_edges.push_back(cycle);
    end
    if (rst_n && !rst_n_before) begin
      core_rise_edges.push_back(cycle);
    end
    rst_n_before = rst_n;
  end

  function automatic longint transfers_at(longint e);
    return transfers_through[e] - ((e > 0) ? transfers_through[e - 1] : 0);
  endfunction

  // the AXI transfers that the counters depend on, at the edge of the slave that accepts them
  longint clear_edges [$];
  longint last_read_edge = -1;
  longint last_clear_edge = -1;

  always @(posedge axi_clk) begin
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      last_read_edge = cycle;
    end
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1
        && s_axi_awaddr[11:2] == ADDR_CMD[11:2] && s_axi_wdata[1]) begin
      clear_edges.push_back(cycle);
      last_clear_edge = cycle;
    end
  end

  function automatic longint latest_edge(const ref longint edges [$], input longint r);
    longint found;
    found = -1;
    foreach (edges[i]) begin
      if (edges[i] <= r) begin
        found = edges[i];
      end
    end
    return found;
  endfunction

  // 0 with the core domain out of reset at edge r, 1 while a core reset holds, and 2 up to the edge
  // at which it takes hold, edge 3 after rst_n fell, where a read may still give the count before it
  function automatic int core_reset_state(longint r);
    longint fall;
    fall = latest_edge(core_fall_edges, r);
    if (fall <= latest_edge(core_rise_edges, r)) begin
      return 0;
    end
    return (r - fall < 3) ? 2 : 1;
  endfunction

  // The first edge that CYCLES counts for a read accepted at edge r: edge 3 after rst_n rose, or
  // edge A+2 after the latest clear accepted at edge A that acted before r. A clear acts at edge A+1
  // when the core domain is out of reset at A, that is from edge 3 after rst_n rose.
  function automatic longint count_start(longint r);
    longint rise;
    longint start;
    rise = latest_edge(core_rise_edges, r);
    start = rise + 2;
    foreach (clear_edges[i]) begin
      if (clear_edges[i] + 1 <= r && clear_edges[i] >= rise + 2 && latest_edge(core_fall_edges, clear_edges[i]) < rise) begin
        start = clear_edges[i] + 2;
      end
    end
    return start;
  endfunction

  // A read accepted at edge r returns in CYCLES the edges from the start up to r-1, and in OPERATIONS
  // the transfers of the window two edges earlier, from start-2 up to r-3, both taken modulo 2^32.
  function automatic logic [31:0] counter_model(logic [11:0] address, longint r, longint start);
    if (r - 1 < start) begin
      return 32'd0;
    end
    if (address[11:2] == ADDR_CYCLES[11:2]) begin
      return 32'(r - start);
    end
    return 32'(transfers_through[r - 3] - transfers_through[start - 3]);
  endfunction

  function automatic void check_counter_read(logic [11:0] address, longint r, logic [31:0] data, string what);
    int          state;
    logic [31:0] expected;
    state = core_reset_state(r);
    expected = (state == 1) ? 32'd0 : counter_model(address, r, count_start(r));
    if (data != expected && !(state == 2 && data == 0)) begin
      fail($sformatf("%s: %s read at edge %0d gave %0d, expected %0d (counting from edge %0d)", what,
                     (address[11:2] == ADDR_CYCLES[11:2]) ? "CYCLES" : "OPERATIONS", r, data, expected,
                     (state == 1) ? -1 : count_start(r)));
    end
  endfunction

  // differences of two counter values, modulo 2^32 as the counters wrap
  function automatic logic [31:0] counter_delta(logic [31:0] later, logic [31:0] earlier);
    return later - earlier;
  endfunction

  // program building
  tb_random random;
  int       block_count = 0;

  function automatic tb_block new_block(string name);
    tb_block block;
    block = new(block_count);
    block_count++;
    block.name = name;
    return block;
  endfunction

  function automatic tb_op load(logic [31:0] address, logic [7:0] mask, logic [9:0] hash, int port);
    tb_op op;
    op = new(0, address, mask, 64'd0, hash, port);
    return op;
  endfunction

  function automatic tb_op store(logic [31:0] address, logic [7:0] mask, logic [63:0] data, logic [9:0] hash, int port);
    tb_op op;
    op = new(1, address, mask, data, hash, port);
    return op;
  endfunction

  // an LSID that the block leaves unused
  function automatic tb_op gap();
    tb_op op;
    op = new(0, 32'd0, 8'hFF, 64'd0, 10'd0, 0);
    op.absent = 1;
    return op;
  endfunction

  function automatic logic [31:0] line_address(int slice, int set, int tag);
    return {14'(tag), 6'(set), 2'(slice), 6'b0};
  endfunction

  function automatic void run(tb_block block);
    u_array.add_block(block);
  endfunction

  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    u_array.dump();
    u_l2.dump();
    finish_run();
  endtask

  function automatic bit quiet();
    return u_array.idle() && committed_stores.size() == 0 && u_l2.reads_open() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    longint start;
    start = cycle;
    do begin
      tick(1);
      if (cycle - start > limit) begin
        abort($sformatf("%s did not complete within %0d cycles", what, limit));
      end
    end while (!quiet());
  endtask

  task automatic wait_arrived(tb_block block, int limit);
    longint start;
    start = cycle;
    while (!u_array.stores_arrived(block)) begin
      tick(1);
      if (cycle - start > limit) begin
        abort($sformatf("stores of block %0d did not arrive within %0d cycles", block.id, limit));
      end
    end
  endtask

  task automatic wait_accepted(tb_block block, int lsid, int limit);
    longint start;
    start = cycle;
    while (!u_array.op_accepted(block, lsid)) begin
      tick(1);
      if (cycle - start > limit) begin
        abort($sformatf("lsid %0d of block %0d was not accepted within %0d cycles", lsid, block.id, limit));
      end
    end
  endtask

  task automatic wait_committed(tb_block block, int limit);
    longint start;
    start = cycle;
    while (block.commits == 0) begin
      tick(1);
      if (cycle - start > limit) begin
        abort($sformatf("block %0d was not committed within %0d cycles", block.id, limit));
      end
    end
  endtask

  task automatic wait_reads_open(int reads, int blocks);
    longint start;
    start = cycle;
    while (u_l2.reads_open() < reads || u_array.blocks_done < blocks) begin
      tick(1);
      if (cycle - start > 5000) begin
        abort($sformatf("no %0d L2 reads were open at once", reads));
      end
    end
  endtask

  // register access
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected_response);
    logic [1:0] response;
    u_axi.write(address, data, 4'hF, response);
    if (response != expected_response) begin
      fail($sformatf("AXI write of %08x to %03x answered %0d, expected %0d", data, address, response, expected_response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("AXI read of %03x answered %0d", address, response));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, data, expected));
    end
  endtask

  task automatic set_control(logic [31:0] value);
    write_register(ADDR_CTRL, value, OKAY);
    u_array.set_predictor(value[0], value[1]);
  endtask

  task automatic clear_counters();
    write_register(ADDR_CMD, 32'h2, OKAY);
    tick(4);
    counter_baseline();
  endtask

  task automatic clear_predictor();
    write_register(ADDR_CMD, 32'h1, OKAY);
    tick(4);
    u_array.predictor_cleared();
  endtask

  task automatic expect_counter(logic [11:0] address, string what);
    logic [31:0] data;
    read_register(address, data);
    check_counter_read(address, last_read_edge, data, what);
  endtask

  task automatic check_counters(string when);
    expect_register(ADDR_COMMITS, 32'(u_array.committed_events - base_commits), {when, ", COMMITS"});
    expect_register(ADDR_VIOLATIONS, 32'(u_array.violation_events - base_violations), {when, ", VIOLATIONS"});
    expect_register(ADDR_OVERFLOWS, 32'(u_array.overflow_events - base_overflows), {when, ", OVERFLOWS"});
    expect_register(ADDR_FLUSHES, 32'(u_array.flushes_accepted - base_flushes), {when, ", FLUSHES"});
    expect_register(ADDR_LOAD_MISSES, 32'(u_l2.reads_accepted - base_reads), {when, ", LOAD_MISSES"});
    expect_counter(ADDR_OPERATIONS, {when, ", OPERATIONS"});
    expect_counter(ADDR_CYCLES, {when, ", CYCLES"});
  endtask

  task automatic check_status(string when);
    expect_register(ADDR_STATUS, {13'd0, 3'(u_array.head), 8'd0, 7'd0, 1'b1}, {when, ", STATUS"});
  endtask

  // resets
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic axi_reset(int cycles);
    @(posedge axi_clk);
    #(period_ns / 2.0);
    axi_rst_n = 0;
    repeat (cycles) @(posedge axi_clk);
    #(period_ns / 2.0);
    axi_rst_n = 1;
  endtask

  // lines read from L2 since entry first of its log
  function automatic void lines_read(int first, ref bit read [logic [25:0]]);
    read.delete();
    for (int i = first; i < u_l2.accepted.size(); i++) begin
      if (!u_l2.accepted[i].write) begin
        read[u_l2.accepted[i].address[31:6]] = 1;
      end
    end
  endfunction

  task automatic load_lines(logic [31:0] lines [$], string name);
    tb_block block;
    block = null;
    u_array.max_in_flight = 4;
    foreach (lines[i]) begin
      if (block == null || block.ops.size() == 16) begin
        block = new_block(name);
        run(block);
      end
      block.add(load(lines[i] + 32'(8 * random.below(8)), 8'hFF, 10'(i), i % 4));
    end
    wait_idle(40000, name);
    u_array.max_in_flight = SLOTS;
  endtask

  // random programs over a small pool of doublewords
  logic [31:0] pool [$];

  // tags spread over address bits [31:14], so that every address bit of an entry is used
  function automatic logic [31:0] far_line(int slice, int set, int tag);
    logic [17:0] spread;
    spread = 18'(tag * 18'h2_D5A3) ^ 18'h2_A5A5;
    return {spread, 6'(set), 2'(slice), 6'b0};
  endfunction

  function automatic void pool_lines(int per_slice, int sets, int tags, int first_set, int first_tag);
    pool.delete();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < sets; s++) begin
        for (int t = 0; t < tags; t++) begin
          if (pool.size() < 4 * per_slice * sets * tags) begin
            pool.push_back(far_line(k, first_set + s, first_tag + t));
          end
        end
      end
    end
  endfunction

  int random_store_percent = 35;
  int random_dwords = 2;
  int random_long_delay_percent = 15;
  int random_max_ops = 12;

  function automatic tb_block random_block(string name);
    tb_block block;
    int      size;
    int      template;
    block = new_block(name);
    size = 1 + random.below(random.chance(20) ? 32 : random_max_ops);
    template = random.below(8);
    for (int i = 0; i < size; i++) begin
      tb_op        op;
      logic [31:0] address;
      logic [7:0]  mask;
      logic [9:0]  hash;
      address = pool[random.below(pool.size())] + 32'(8 * random.below(random_dwords)) + 32'(random.below(8));
      mask = random.chance(50) ? 8'hFF : random.any_mask();
      hash = {2'b01, 3'(template), 5'(i)};
      if (random.chance(random_store_percent)) begin
        op = store(address, mask, random.next(), hash, random.below(4));
        if (random.chance(random_long_delay_percent)) begin
          op.delay = random.below(24);
        end
      end else begin
        op = load(address, mask, hash, random.below(4));
        if (random.chance(10)) begin
          op.delay = random.below(6);
        end
      end
      block.add(op);
    end
    block.shuffle(random);
    return block;
  endfunction

  task automatic warm_lines(logic [31:0] lines [$]);
    tb_block block;
    block = null;
    foreach (lines[i]) begin
      if (block == null || block.ops.size() == 16) begin
        block = new_block("warm");
        run(block);
      end
      block.add(load(lines[i], 8'hFF, 10'h3F0, i % 4));
    end
    wait_idle(20000, "warm-up");
  endtask

  // A store held back and an overlapping younger load, which is violated unless its hash is trained.
  function automatic tb_block dependence_block(string name, logic [31:0] address, logic [9:0] hash, int store_delay);
    tb_block block;
    tb_op    op;
    block = new_block(name);
    op = store(address, 8'hFF, random.next(), 10'h3FF, 1);
    op.delay = store_delay;
    block.add(op);
    block.add(load(address, 8'hFF, hash, 0));
    return block;
  endfunction

  task automatic expect_violations(tb_block block, bit expected, string what);
    if (expected && block.violations == 0) begin
      fail($sformatf("%s: no violation named block %0d", what, block.id));
    end
    if (!expected && block.violations != 0) begin
      fail($sformatf("%s: %0d violations named block %0d", what, block.violations, block.id));
    end
  endtask

  // OPERATIONS and then CYCLES, as software reads them at each end of an interval
  task automatic read_rate_end(output logic [31:0] operations, output logic [31:0] cycles,
                               output longint operations_edge, output longint cycles_edge, input string what);
    read_register(ADDR_OPERATIONS, operations);
    operations_edge = last_read_edge;
    check_counter_read(ADDR_OPERATIONS, operations_edge, operations, what);
    read_register(ADDR_CYCLES, cycles);
    cycles_edge = last_read_edge;
    check_counter_read(ADDR_CYCLES, cycles_edge, cycles, what);
  endtask

  // The rate of the counters over the window of the load throughput, read at edges R1 and R2 at its
  // start and R3 and R4 at its end, against the bench's count of the transfers accepted at edges R1-2
  // to R3-3, which are R3-R1 edges. The counters' cycle count is R4-R2, so the two rates may differ
  // by as much as the operations over R3-R1 edges and over R4-R2 edges do.
  task automatic counted_rate(logic [31:0] start_operations, logic [31:0] start_cycles, longint r1, longint r2,
                              logic [31:0] end_operations, logic [31:0] end_cycles, longint r3, longint r4);
    logic [31:0] operations;
    logic [31:0] cycles;
    longint      own_operations;
    real         counted;
    real         own;
    real         tolerance;

    // The differences are taken over 32-bit values, as software takes them across a wrap. A wrap
    // takes 2^32 cycles, which no RTL run reaches, and no port presets a counter, so this bench does
    // not see one: the wrap itself is checked at gate level, from a start value loaded through the
    // scan chains. Here the arithmetic alone is checked across 2^32.
    if (counter_delta(32'h0000_0105, 32'hFFFF_FF05) != 32'h0000_0200 || counter_delta(32'h8000_0000, 32'h7FFF_FFFF) != 32'd1) begin
      fail("bench: counter differences are not taken modulo 2^32");
    end
    operations = counter_delta(end_operations, start_operations);
    cycles = counter_delta(end_cycles, start_cycles);
    own_operations = transfers_through[r3 - 3] - transfers_through[r1 - 3];
    $display("counted rate: OPERATIONS read at edges %0d and %0d, CYCLES at %0d and %0d: %0d operations in %0d cycles",
             r1, r3, r2, r4, operations, cycles);
    if (operations != 32'(own_operations)) begin
      fail($sformatf("OPERATIONS grew by %0d between the reads at edges %0d and %0d, and the bench counted %0d transfers at edges %0d to %0d",
                     operations, r1, r3, own_operations, r1 - 2, r3 - 3));
    end
    if (cycles != 32'(r4 - r2)) begin
      fail($sformatf("CYCLES grew by %0d between the reads at edges %0d and %0d, %0d edges apart", cycles, r2, r4, r4 - r2));
    end
    if (cycles == 0 || r3 == r1) begin
      fail("no cycles between the reads of the counters");
      return;
    end
    counted = real'(operations) / real'(cycles);
    own = real'(own_operations) / real'(r3 - r1);
    tolerance = real'(own_operations) / real'(r4 - r2) - own;
    tolerance = (tolerance < 0) ? -tolerance : tolerance;
    $display("FIGURE counted_throughput %0.3f", counted);
    $display("counted rate %0.4f, the bench's own %0.4f over %0d edges, cycle counts %0d apart", counted, own, r3 - r1,
             (r4 - r2) - (r3 - r1));
    if (counted - own > tolerance + 1e-9 || own - counted > tolerance + 1e-9) begin
      fail($sformatf("counted throughput %0.4f differs from the bench's own %0.4f by more than %0.4f", counted, own, tolerance));
    end
    if (counted < 2.4) begin
      fail($sformatf("counted throughput %0.3f is below 2.4 operations a cycle", counted));
    end
  endtask

  // sustained random cache-hit loads on all ports and slices
  task automatic test_workload();
    logic [31:0] lines [$];
    int          start_loads;
    longint      start_cycle;
    real         start_ns;
    int          loads;
    int          measured_loads;
    real         throughput;
    logic [31:0] start_operations;
    logic [31:0] start_cycles;
    logic [31:0] end_operations;
    logic [31:0] end_cycles;
    longint      r1;
    longint      r2;
    longint      r3;
    longint      r4;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 16; s++) begin
        lines.push_back(line_address(k, s, 5));
      end
    end
    warm_lines(lines);
    clear_counters();

    // 520 blocks, so that OPERATIONS passes 2^14 before the run ends
    u_array.max_in_flight = 4;
    measured_loads = 0;
    for (int b = 0; b < 520; b++) begin
      tb_block block;
      int      ports [$];
      block = new_block("workload");
      ports.delete();
      for (int i = 0; i < 32; i++) begin
        ports.push_back(i % 4);
      end
      for (int i = 31; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        swap = ports[i];
        ports[i] = ports[j];
        ports[j] = swap;
      end
      for (int i = 0; i < 32; i++) begin
        logic [31:0] address;
        address = line_address(i % 4, random.below(16), 5) + 32'(8 * random.below(8));
        block.add(load(address, random.chance(75) ? 8'hFF : random.any_mask(), 10'(random.below(1024)), ports[i]));
      end
      block.shuffle(random);
      run(block);
      measured_loads += 32;
    end

    while (u_array.loads_accepted < 256) begin
      tick(1);
    end
    start_loads = u_array.loads_accepted;
    start_cycle = cycle;
    start_ns = $realtime;
    fork
      tick(3000);
      read_rate_end(start_operations, start_cycles, r1, r2, "workload, start of the window");
    join
    if (u_array.backlog.size() == 0) begin
      fail("the workload ran out of blocks inside its measured window");
    end
    loads = u_array.loads_accepted - start_loads;
    throughput = real'(loads) / real'(cycle - start_cycle);
    $display("FIGURE load_throughput %0.3f", throughput);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (throughput < 2.4) begin
      fail($sformatf("load throughput %0.3f is below 2.4 loads a cycle", throughput));
    end
    read_rate_end(end_operations, end_cycles, r3, r4, "workload, end of the window");
    if (u_array.backlog.size() == 0) begin
      fail("the workload ran out of blocks before the counters were read at the end of its window");
    end
    counted_rate(start_operations, start_cycles, r1, r2, end_operations, end_cycles, r3, r4);
    wait_idle(40000, "workload");
    expect_register(ADDR_LOAD_HITS, 32'(measured_loads), "workload, LOAD_HITS after the warm-up");
    check_counters("workload");
  endtask

  // one load at a time to every slice from every port, from the bank and from one store
  task automatic test_latency();
    logic [31:0] lines [$];
    int          worst [4];
    int          worst_all;
    for (int k = 0; k < 4; k++) begin
      lines.push_back(line_address(k, 40, 3));
      worst[k] = 0;
    end
    warm_lines(lines);
    worst_all = 0;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        for (int kind = 0; kind < 3; kind++) begin
          tb_block     block;
          logic [31:0] address;
          address = lines[k] + 32'(8 * random.below(8));
          block = new_block("latency");
          if (kind == 0) begin
            block.add(load(address, 8'hFF, 10'(16 * k + p), p));
            run(block);
          end else begin
            tb_op op;
            block.add(store(address, (kind == 1) ? 8'hFF : 8'h0F, random.next(), 10'h200, p));
            op = load(address, 8'hFF, 10'(16 * k + p + 4), p);
            op.hold = 1;
            block.add(op);
            run(block);
            wait_arrived(block, 200);
            tick(2);
            u_array.release_op(block, 1);
          end
          wait_idle(500, "latency load");
          if (u_array.last_latency > worst[k]) begin
            worst[k] = u_array.last_latency;
          end
          if (u_array.last_latency > 11) begin
            fail($sformatf("load from slice %0d on port %0d (%s) took %0d cycles, above the limit of 11", k, p,
                           kind == 0 ? "bank" : (kind == 1 ? "one store" : "one store and bank"), u_array.last_latency));
          end
        end

        // served by one store alone, so the bank's miss on its line must not hold it
        begin
          tb_block     block;
          tb_op        op;
          logic [31:0] address;
          address = line_address(k, 48 + p, 3) + 32'(8 * random.below(8));
          block = new_block("latency, line not in the bank");
          block.add(store(address, 8'hFF, random.next(), 10'h201, p));
          op = load(address, 8'hFF, 10'(16 * k + p + 8), p);
          op.hold = 1;
          block.add(op);
          run(block);
          wait_arrived(block, 200);
          tick(2);
          u_array.release_op(block, 1);
          wait_idle(500, "latency load from one store");
          if (u_array.last_latency > 11) begin
            fail($sformatf("load from slice %0d on port %0d, served by one store on a line the bank does not hold, took %0d cycles, above the limit of 11",
                           k, p, u_array.last_latency));
          end
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      $display("latency slice %0d: %0d cycles at most", k, worst[k]);
      worst_all = (worst[k] > worst_all) ? worst[k] : worst_all;
      if (worst[k] != 7) begin
        note($sformatf("slice %0d answers in %0d cycles, the interface gives 7", k, worst[k]));
      end
    end
    $display("FIGURE hit_latency %0d", worst_all);
    check_counters("latency");
  endtask

  // random loads and stores on a few doublewords
  task automatic test_random(int seed);
    int blocks;
    blocks = 300;
    pool_lines(2, 1, 2, 5, 1);
    pool.push_back(line_address(0, 5, 3));
    pool.push_back(line_address(1, 5, 3));
    case (seed % 3)
      1: begin
        u_l2.latency_min = 4;
        u_l2.latency_max = 12;
        u_l2.ready_percent = 85;
        u_array.gap_percent = 10;
        u_array.commit_wait = 2;
        u_array.random_flush_permille = 3;
      end
      2: begin
        u_l2.latency_min = 20;
        u_l2.latency_max = 40;
        u_l2.interleave = 1;
        u_l2.ready_percent = 60;
        u_array.random_flush_permille = 2;
        u_array.random_flush_discard = 1;
        random_store_percent = 50;
        blocks = 240;
      end
      default: begin
        set_control(32'h2);
        u_l2.latency_min = 4;
        u_l2.latency_max = 8;
        u_array.gap_percent = 30;
        u_array.dispatch_wait = 3;
        random_dwords = 3;
      end
    endcase
    for (int b = 0; b < blocks; b++) begin
      run(random_block("random"));
    end
    wait_idle(60000, "random backlog");
    $display("random seed %0d: %0d blocks committed, %0d discarded, %0d violations, %0d overflows, %0d flushes, %0d L2 reads, %0d L2 writes",
             seed, u_array.blocks_done, u_array.blocks_discarded, u_array.violation_events, u_array.overflow_events,
             u_array.flushes_accepted, u_l2.reads_accepted, u_l2.writes_accepted);
    if (u_array.violation_events == 0) begin
      fail("the random backlog raised no violation");
    end
    check_counters("random");
  endtask

  // predictor training, dependent waits, clear and disable
  task automatic dependence_run(string name, logic [31:0] address, logic [9:0] hash, bit expect_violation);
    tb_block block;
    block = dependence_block(name, address, hash, 40);
    run(block);
    wait_idle(2000, name);
    expect_violations(block, expect_violation, name);
    if (!expect_violation && block.ops[1].answered_at <= block.ops[0].accepted_at) begin
      fail($sformatf("%s: the load predicted dependent was answered at cycle %0d, before its older store was accepted at %0d",
                     name, block.ops[1].answered_at, block.ops[0].accepted_at));
    end
  endtask

  // training with the store held back only as long as the load needs to issue first
  task automatic train_hash(logic [31:0] address, logic [9:0] hash);
    tb_block block;
    block = dependence_block("training", address, hash, 14);
    run(block);
    wait_idle(2000, "training");
    expect_violations(block, 1, "training");
  endtask

  // Every hash of every slice is timed against an older store held back on port 3. A load
  // predicted dependent is answered after that store is accepted, and any other load before.
  bit predicted [4][1024];

  task automatic predictor_sweep(string what);
    int      order [4][$];
    tb_block blocks [$];
    int      count;
    int      margin;
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 1024; h++) begin
        order[k].push_back(h);
      end
      for (int i = 1023; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        swap = order[k][i];
        order[k][i] = order[k][j];
        order[k][j] = swap;
      end
    end

    // four blocks of eight entries a slice at most, so that no slice overflows
    u_array.max_in_flight = 4;
    count = 0;
    while (order[3].size() > 0) begin
      tb_block block;
      tb_op    op;
      block = new_block(what);
      op = store(line_address(count % 4, 30, 6) + 32'(8 * (count % 8)), 8'hFF, random.next(), 10'h3FF, 3);
      op.delay = 75;
      block.add(op);
      for (int i = 0; i < 7; i++) begin
        for (int k = 0; k < 4; k++) begin
          if (order[k].size() > 0) begin
            block.add(load(line_address(k, 20 + random.below(4), 6) + 32'(8 * random.below(8)), 8'hFF,
                           10'(order[k].pop_front()), (4 * i + k) % 3));
          end
        end
      end
      run(block);
      blocks.push_back(block);
      count++;
    end
    wait_idle(40000, what);
    u_array.max_in_flight = SLOTS;

    margin = 1000;
    foreach (blocks[b]) begin
      longint store_edge;
      store_edge = blocks[b].ops[0].accepted_at;
      if (blocks[b].dispatches != 1 || blocks[b].violations != 0 || blocks[b].overflows != 0) begin
        fail($sformatf("%s: block %0d was dispatched %0d times, with %0d violations and %0d overflows", what, blocks[b].id,
                       blocks[b].dispatches, blocks[b].violations, blocks[b].overflows));
        continue;
      end
      for (int i = 1; i < blocks[b].ops.size(); i++) begin
        tb_op op;
        int   k;
        op = blocks[b].ops[i];
        k = slice_of(op.address);
        if (predicted[k][op.hash] && op.answered_at <= store_edge) begin
          fail($sformatf("%s: load with trained hash %03x in slice %0d answered at cycle %0d, before its older store was accepted at %0d",
                         what, op.hash, k, op.answered_at, store_edge));
        end
        if (!predicted[k][op.hash] && op.answered_at >= store_edge) begin
          fail($sformatf("%s: load with untrained hash %03x in slice %0d waited for its older store (answered at cycle %0d, store accepted at %0d)",
                         what, op.hash, k, op.answered_at, store_edge));
        end
        if (!predicted[k][op.hash] && store_edge - op.answered_at < margin) begin
          margin = int'(store_edge - op.answered_at);
        end
      end
    end
    $display("%s: %0d blocks, untrained loads answered at least %0d cycles before their older store", what, count, margin);
  endtask

  // A trained load waits for the store of an older block one, two or four slots back, which is
  // the oldest store not yet arrived although its LSID is above the load's, in every slot and slice.
  task automatic dependent_wait_every_slot();
    for (int back = 1; back <= 4; back *= 2) begin
      for (int k = 0; k < 4; k++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          tb_block     older;
          tb_block     younger;
          tb_op        op;
          logic [9:0]  trained;
          logic [31:0] address;
          while (u_array.tail != (slot - back + SLOTS) % SLOTS) begin
            run(new_block("empty"));
            while (u_array.backlog.size() != 0) begin
              tick(1);
            end
          end
          older = new_block("older store held back");
          for (int i = 0; i < BLOCK_OPS - 1; i++) begin
            older.add(gap());
          end
          op = store(line_address((k + 1) % 4, 31, 6), 8'hFF, random.next(), 10'h3FF, 3);
          op.delay = 30;
          older.add(op);
          run(older);
          for (int i = 1; i < back; i++) begin
            run(new_block("empty"));
          end
          trained = {5'd0, 5'((5 * k + 3) % 32)};
          address = line_address(k, 20, 6) + 32'(8 * slot);
          younger = new_block("trained load");
          op = store(address, 8'hFF, random.next(), 10'h3FF, 1);
          op.delay = 15;
          younger.add(op);
          younger.add(load(address, 8'hFF, trained, 0));
          run(younger);
          wait_idle(2000, "trained load behind an older block");
          expect_violations(younger, 0, "trained load behind an older block");
          if (younger.ops[1].answered_at <= older.ops[BLOCK_OPS - 1].accepted_at) begin
            fail($sformatf("trained load in slot %0d of slice %0d answered at cycle %0d, before the store of the block %0d slots older was accepted at %0d",
                           slot, k, younger.ops[1].answered_at, back, older.ops[BLOCK_OPS - 1].accepted_at));
          end
        end
      end
    end
  endtask

  task automatic test_predictor();
    logic [31:0] lines [$];
    logic [31:0] address [4];
    logic [9:0]  hash [4];
    tb_block     older;
    tb_block     younger;
    tb_op        op;
    for (int k = 0; k < 4; k++) begin
      lines.push_back(line_address(k, 12, 1));
      address[k] = lines[k] + 32'(8 * k);
      hash[k] = 10'(37 * k + 5);
    end
    warm_lines(lines);
    set_control(32'h1);

    for (int k = 0; k < 4; k++) begin
      dependence_run("untrained", address[k], hash[k], 1);
    end
    for (int k = 0; k < 4; k++) begin
      dependence_run("trained", address[k], hash[k], 0);
    end
    dependence_run("other hash", address[0], hash[0] ^ 10'h155, 1);
    dependence_run("trained in another slice", address[1] + 32'h40, hash[0], 1);

    // older store in an older block
    older = new_block("older store");
    op = store(address[2], 8'hF0, random.next(), 10'h3FF, 1);
    op.delay = 40;
    older.add(op);
    younger = new_block("trained load");
    younger.add(load(address[2], 8'hFF, hash[2], 0));
    run(older);
    run(younger);
    wait_idle(2000, "cross-block dependence");
    expect_violations(younger, 0, "cross-block dependence");
    if (younger.ops[0].answered_at <= older.ops[0].accepted_at) begin
      fail("cross-block dependence: the trained load did not wait for the older block's store");
    end

    // clear by command, then disable and enable
    clear_predictor();
    dependence_run("after clear", address[0], hash[0], 1);
    set_control(32'h0);
    dependence_run("prediction disabled", address[1], hash[1], 1);
    set_control(32'h1);
    dependence_run("prediction enabled", address[1], hash[1], 0);
    dependence_run("prediction enabled, trained while disabled", address[0], hash[0], 0);

    // one hash in every group of every slice, then every hash of every slice
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        lines.push_back(line_address(k, 20 + s, 6));
      end
      lines.push_back(line_address(k, 30, 6));
    end
    warm_lines(lines);
    clear_predictor();
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 1024; h++) begin
        predicted[k][h] = 0;
      end
    end
    for (int g = 0; g < 32; g++) begin
      for (int k = 0; k < 4; k++) begin
        logic [9:0] trained;
        trained = {5'(g), 5'((7 * g + 5 * k + 3) % 32)};
        train_hash(lines[k] + 32'(8 * (g % 8)), trained);
        predicted[k][trained] = 1;
      end
    end
    predictor_sweep("predictor sweep");
    dependent_wait_every_slot();

    // automatic clear after 65,536 cycles
    set_control(32'h3);
    dependence_run("retrained", address[3] + 32'h100, hash[3], 1);
    tick(int'(65536 - ((cycle - u_array.reset_end_edge) % 65536)) + 64);
    dependence_run("after the automatic clear", address[3] + 32'h100, hash[3], 1);
    check_counters("predictor");
  endtask

  // An arrival at a slice that one block fills must name the arrival's own, younger block.
  task automatic overflow_names_arrival();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      tb_block     full;
      tb_block     late;
      longint      start;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 56 + i, 9));
      end
      warm_lines(lines);
      fill_to_slot(2 * k + 1);
      full = new_block("fills the slice");
      for (int i = 0; i < LSQ_ENTRIES; i++) begin
        full.add(load(lines[i % 4] + 32'(8 * ((i / 4) % 8)), 8'hFF, 10'(i), i % 4));
      end
      full.hold_commit = 1;
      run(full);
      start = cycle;
      while (!(u_array.all_accepted_block(full) && u_array.all_answered_block(full))) begin
        tick(1);
        if (cycle - start > 1000) begin
          abort($sformatf("the loads filling slice %0d were not answered", k));
        end
      end
      late = new_block("arrives at a full slice");
      late.add(load(lines[1] + 32'h8, 8'hFF, 10'h2F0, k));
      run(late);
      start = cycle;
      while (late.overflows == 0 && full.overflows == 0) begin
        tick(1);
        if (cycle - start > 500) begin
          abort($sformatf("no overflow for the arrival at full slice %0d", k));
        end
      end
      if (full.overflows != 0) begin
        fail($sformatf("the overflow in slice %0d named block %0d, which fills the slice, and not the younger arrival's block %0d",
                       k, full.id, late.id));
      end
      full.hold_commit = 0;
      wait_idle(4000, "overflow of an arriving block");
    end
  endtask

  // a 256-byte stride puts nearly every operation of a round in one slice
  task automatic test_overflow();
    for (int round = 0; round < 4; round++) begin
      logic [31:0] high;
      high = {18'(random.next()), 14'b0};
      for (int b = 0; b < 6; b++) begin
        tb_block block;
        int      size;
        block = new_block("stride");
        size = 12 + random.below(21);
        for (int i = 0; i < size; i++) begin
          logic [31:0] address;
          int          slice;
          slice = random.chance(85) ? round : random.below(4);
          address = (random.chance(50) ? high : {~high[31:14], 14'b0}) | 32'(256 * random.below(48)) | 32'(64 * slice);
          if (random.chance(30) || (b == 0 && i == 0)) begin
            tb_op op;
            op = store(address, random.any_mask(), random.next(), 10'(i), random.below(4));
            if (b == 0 && i == 0) begin
              op.delay = 80;
            end
            block.add(op);
          end else begin
            block.add(load(address, 8'hFF, 10'(64 + i), random.below(4)));
          end
        end
        block.shuffle(random);
        run(block);
      end
      wait_idle(40000, "stride backlog");
    end
    overflow_names_arrival();

    // an overflow names no load, so it trains no predictor bit
    for (int k = 0; k < 4; k++) begin
      tb_block block;
      tb_op    op;
      block = new_block("hash 0 after overflows");
      op = store(line_address(k, 57, 9), 8'hFF, random.next(), 10'h3FF, 1);
      op.delay = 40;
      block.add(op);
      block.add(load(line_address(k, 56, 9) + 32'h10, 8'hFF, 10'h000, 0));
      run(block);
      wait_idle(2000, "hash 0 after overflows");
      if (block.ops[1].answered_at >= block.ops[0].accepted_at) begin
        fail($sformatf("a load with hash 000 in slice %0d waited for an older store after the overflows, as if an overflow had trained it", k));
      end
    end
    $display("overflow: %0d overflows, %0d violations, %0d flushes, %0d blocks", u_array.overflow_events,
             u_array.violation_events, u_array.flushes_accepted, u_array.blocks_done);
    if (u_array.overflow_events == 0) begin
      fail("the stride backlog raised no overflow");
    end
    check_counters("overflow");
  endtask

  // a phase of one load per line, and the lines that L2 must read for it
  task automatic lru_phase(string what, logic [31:0] lines [$], bit expect_read [$]);
    int first;
    int misses;
    bit read [logic [25:0]];
    first = u_l2.accepted.size();
    load_lines(lines, what);
    lines_read(first, read);
    misses = 0;
    foreach (lines[i]) begin
      misses += expect_read[i];
      if (read.exists(lines[i][31:6]) != expect_read[i]) begin
        string outcome;
        if (expect_read[i]) begin
          outcome = "not read from L2, so it hit in a way that should have been replaced";
        end else begin
          outcome = "read from L2, so the wrong way was replaced";
        end
        fail($sformatf("%s: line %08x in slice %0d set %0d was %s", what, lines[i], slice_of(lines[i]), lines[i][13:8], outcome));
      end
    end
    if (read.size() != misses) begin
      fail($sformatf("%s: %0d lines read from L2, expected %0d", what, read.size(), misses));
    end
  endtask

  // three lines for each set, with tags spread over every tag bit, and tag 0 in set 0
  function automatic logic [31:0] lru_line(int slice, int set, int choice);
    if (set == 0 && choice == 0) begin
      return line_address(slice, 0, 0);
    end
    return far_line(slice, set, 3 * (4 * set + slice) + choice + 40);
  endfunction

  // The least recently used way is the victim. Each set sees its own random sequence of three
  // lines, half of them replacing one, and the bench keeps the lines of each set in order of use.
  task automatic lru_victims();
    logic [31:0] held [256][$];
    for (int phase = 0; phase < 12; phase++) begin
      logic [31:0] lines [$];
      bit          expect_read [$];
      for (int s = 0; s < 64; s++) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] line;
          int          index;
          int          found;
          index = 4 * s + k;
          if (phase < 2) begin
            line = lru_line(k, s, phase);
          end else if (random.chance(50)) begin
            line = held[index][random.below(2)];
          end else begin
            line = lru_line(k, s, 0);
            for (int t = 0; t < 3; t++) begin
              if (lru_line(k, s, t) != held[index][0] && lru_line(k, s, t) != held[index][1]) begin
                line = lru_line(k, s, t);
              end
            end
          end
          found = -1;
          foreach (held[index][i]) begin
            if (held[index][i] == line) begin
              found = i;
            end
          end
          if (found >= 0) begin
            held[index].delete(found);
          end else if (held[index].size() == 2) begin
            void'(held[index].pop_front());
          end
          held[index].push_back(line);
          lines.push_back(line);
          expect_read.push_back(found < 0);
        end
      end
      lru_phase($sformatf("replacement phase %0d", phase), lines, expect_read);
    end
  endtask

  // misses, fills and write-through
  task automatic test_misses();
    lru_victims();
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;
    u_l2.interleave = 1;
    u_l2.ready_percent = 70;
    u_l2.gap_percent = 20;
    pool_lines(1, 2, 3, 30, 1);
    random_dwords = 8;
    random_store_percent = 40;
    random_long_delay_percent = 0;
    for (int b = 0; b < 250; b++) begin
      run(random_block("misses"));
    end
    wait_idle(60000, "miss backlog");
    $display("misses: %0d L2 reads, %0d L2 writes, %0d blocks", u_l2.reads_accepted, u_l2.writes_accepted, u_array.blocks_done);
    check_counters("misses");
  endtask

  // a read of OPERATIONS or CYCLES while the core reset holds, which gives 0
  task automatic counter_in_core_reset(logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
    if (core_reset_state(last_read_edge) != 1) begin
      fail("bench: a counter read meant for the core reset was accepted outside it");
    end
    if (data != 0) begin
      fail($sformatf("%s read %0d during the core reset", (address == ADDR_CYCLES) ? "CYCLES" : "OPERATIONS", data));
    end
  endtask

  // Reads back to back across the end of the core reset. From then on CYCLES counts from edge 3
  // after rst_n rose, and OPERATIONS the transfers from the first one on, the probes that the array
  // offers for a slot not in flight, which are accepted in the first cycle of ready.
  task automatic counters_across_core_reset_end();
    logic [31:0] data;
    longint      rise;
    longint      first_transfer;
    if (rst_n) begin
      fail("bench: the core reset ended before the counters were read across its end");
    end
    while (!rst_n || cycle < core_rise_edges[$] + 40) begin
      for (int i = 0; i < 2; i++) begin
        logic [11:0] address;
        address = (i == 0) ? ADDR_OPERATIONS : ADDR_CYCLES;
        read_register(address, data);
        check_counter_read(address, last_read_edge, data, "across the end of the core reset");
      end
    end
    rise = core_rise_edges[$];
    first_transfer = rise;
    while (transfers_at(first_transfer) == 0 && first_transfer < cycle - 1) begin
      first_transfer++;
    end
    if (transfers_at(first_transfer) != PORTS) begin
      fail($sformatf("bench: %0d transfers, not the %0d probes, were the first after the core reset, at edge %0d",
                     transfers_at(first_transfer), PORTS, first_transfer - rise + 1));
    end
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_after;
    logic [31:0] cached;
    tb_block     block;
    logic [31:0] resident_lines [$];
    int          first_request;
    bit          read [logic [25:0]];
    int          loads_before;
    int          l2_before;

    // train one hash and cache one line before the core reset
    set_control(32'h1);
    cached = line_address(3, 50, 2);
    warm_lines('{cached});
    dependence_run("trained before reset", cached + 32'h8, 10'h123, 1);
    dependence_run("trained before reset, again", cached + 32'h8, 10'h123, 0);

    // both ways of every set of every slice hold a line when the core reset comes
    for (int tag = 20; tag < 22; tag++) begin
      for (int s = 0; s < 64; s++) begin
        for (int k = 0; k < 4; k++) begin
          resident_lines.push_back(line_address(k, s, tag));
        end
      end
    end
    load_lines(resident_lines, "resident lines");

    // core reset with fills open
    u_l2.latency_min = 30;
    u_l2.latency_max = 40;
    pool_lines(1, 4, 4, 44, 1);
    random_dwords = 8;
    for (int b = 0; b < 60; b++) begin
      run(random_block("before core reset"));
    end
    wait_reads_open(2, 4);
    expect_counter(ADDR_OPERATIONS, "OPERATIONS before the core reset");
    expect_counter(ADDR_CYCLES, "CYCLES before the core reset");
    u_array.probe_after_reset = 1;
    fork
      core_reset(80);
      begin
        tick(7);
        counter_in_core_reset(ADDR_OPERATIONS);
        counter_in_core_reset(ADDR_CYCLES);
        expect_register(ADDR_STATUS, 32'd0, "during the core reset");
        expect_register(ADDR_COMMITS, 32'd0, "during the core reset");
        expect_register(ADDR_LOAD_MISSES, 32'd0, "during the core reset");
        expect_register(ADDR_ID, ID_VALUE, "during the core reset");
        expect_register(ADDR_CTRL, 32'h1, "during the core reset");
        write_register(ADDR_CMD, 32'h3, OKAY);
        if (core_reset_state(last_clear_edge) != 1) begin
          fail("bench: the CMD write meant for the core reset was accepted outside it");
        end
        counters_across_core_reset_end();
      end
      begin
        // another agent rewrites the resident lines while the core reset holds
        tick(8);
        foreach (resident_lines[i]) begin
          for (int d = 0; d < 8; d++) begin
            l2_image[{resident_lines[i][31:6], 3'(d)}] = random.next();
          end
        end
      end
    join
    wait_idle(40000, "traffic after the core reset");
    if (u_array.probes_accepted != PORTS) begin
      fail($sformatf("%0d of %0d probes were accepted after the core reset", u_array.probes_accepted, PORTS));
    end
    if (u_array.first_commands_checked != 1) begin
      fail("no block command was waiting when the core reset ended");
    end

    // the bank's valid bits were cleared, so each line is read again and holds the new data
    first_request = u_l2.accepted.size();
    load_lines(resident_lines, "resident before the reset");
    lines_read(first_request, read);
    foreach (resident_lines[i]) begin
      if (!read.exists(resident_lines[i][31:6])) begin
        fail($sformatf("line %08x hit in slice %0d after the core reset cleared the bank", resident_lines[i], slice_of(resident_lines[i])));
      end
    end
    u_array.probe_after_reset = 0;
    check_counters("after the core reset");
    check_status("after the core reset");

    // the bank and the predictor were cleared
    block = new_block("cached before reset");
    block.add(load(cached, 8'hFF, 10'h3F0, 2));
    run(block);
    wait_idle(2000, "load after the core reset");
    if (u_l2.last_read_line != cached[31:6]) begin
      fail($sformatf("line %08x was not read from L2 after the core reset", cached));
    end
    dependence_run("trained before reset, after reset", cached + 32'h8, 10'h123, 1);

    // a second core reset with a read open, after the first reset's reads came back
    for (int b = 0; b < 30; b++) begin
      run(random_block("before second core reset"));
    end
    wait_reads_open(1, 0);
    while (u_l2.reads_open_from_before_reset() != 0) begin
      tick(1);
    end
    core_reset(6);
    wait_idle(40000, "traffic after the second core reset");
    check_counters("after the second core reset");

    // AXI reset alone while the core runs
    set_control(32'h1);
    u_l2.latency_min = 4;
    u_l2.latency_max = 10;
    for (int b = 0; b < 60; b++) begin
      run(random_block("across AXI reset"));
    end
    tick(150);
    fork
      axi_reset(5);
      u_axi.read_at_release(ADDR_CTRL, data, response, accept_after);
    join
    u_array.set_predictor(1, 1);
    if (accept_after > 4) begin
      fail($sformatf("first AXI read after the AXI reset accepted at edge %0d", accept_after));
    end
    if (data != 32'h3 || response != OKAY) begin
      fail($sformatf("CTRL read %08x (response %0d) after the AXI reset, expected 3", data, response));
    end
    tick(100);
    fork
      axi_reset(4);
      u_axi.write_at_release(ADDR_CTRL, 32'h1, 4'hF, response, accept_after);
    join
    u_array.set_predictor(1, 0);
    if (accept_after > 4 || response != OKAY) begin
      fail($sformatf("first AXI write after the AXI reset accepted at edge %0d with response %0d", accept_after, response));
    end
    expect_register(ADDR_CTRL, 32'h1, "after a write in the first cycle after the AXI reset");

    // AXI reset with a read and a write response waiting, while the core runs
    for (int b = 0; b < 40; b++) begin
      run(random_block("across AXI reset, responses waiting"));
    end
    loads_before = u_array.loads_accepted;
    while (u_array.loads_accepted < loads_before + 16) begin
      tick(1);
    end
    u_axi.accept_and_hold(ADDR_ID, ADDR_CTRL, 32'h1, 4'hF);
    tick(4);
    if (!s_axi_bvalid || !s_axi_rvalid) begin
      fail($sformatf("responses not waiting before the AXI reset (bvalid %0d, rvalid %0d)", s_axi_bvalid, s_axi_rvalid));
    end
    loads_before = u_array.loads_accepted;
    l2_before = u_l2.accepted.size();
    axi_reset(4);
    u_array.set_predictor(1, 1);
    if (s_axi_bvalid || s_axi_rvalid) begin
      fail("a waiting AXI response survived the AXI reset");
    end
    if (u_array.loads_accepted == loads_before && u_l2.accepted.size() == l2_before) begin
      fail("no load or L2 request was accepted during the AXI reset");
    end
    tick(8);
    expect_register(ADDR_CTRL, 32'h3, "after the AXI reset with responses waiting");
    wait_idle(40000, "traffic across the AXI resets");
    check_counters("after the AXI resets");
    check_status("after the AXI resets");
    counters_across_axi_resets();
    clears_at_core_reset_end();
  endtask

  // clears accepted at edges 1 and 2 after rst_n rose have no effect, and those at edges 3 and 4 act
  task automatic clears_at_core_reset_end();
    bit seen [int];
    for (int k = 0; k < 8; k++) begin
      clear_at_core_reset_end(2 * (k / 2) - 1, k % 2, seen);
    end
    for (int e = 1; e <= 4; e++) begin
      if (!seen.exists(e)) begin
        fail($sformatf("bench: no counter clear was accepted at edge %0d after rst_n rose", e));
      end
    end
    begin
      string edges;
      edges = "";
      for (int e = -8; e <= 8; e++) begin
        if (seen.exists(e)) begin
          edges = {edges, $sformatf(" %0d", e)};
        end
      end
      $display("counter clears accepted at edges%s after rst_n rose", edges);
    end
    check_counters("after the clears at the end of core resets");
  endtask

  // A counter clear accepted at edge A acts when the core domain is out of reset at A, from edge 3
  // after rst_n rose on, and one accepted during the core reset has no effect. A short core reset
  // of the idle design, with a clear accepted near edge 1+offset after rst_n rose; shift moves the
  // reset by one clk edge against axi_clk.
  task automatic clear_at_core_reset_end(int offset, bit shift, ref bit seen [int]);
    longint fall;
    longint rise;
    longint clear_edge;
    int     edge_number;
    clear_edge = last_clear_edge;
    @(posedge axi_clk);
    if (shift) begin
      @(posedge clk);
    end
    fork
      core_reset(12);
      begin
        while (rst_n) begin
          tick(1);
        end
        tick(1);
        fall = core_fall_edges[$];
        while (cycle < fall + 5 + offset) begin
          tick(1);
        end
        write_register(ADDR_CMD, 32'h2, OKAY);
      end
    join
    tick(4);
    rise = core_rise_edges[$];
    edge_number = int'(last_clear_edge - rise) + 1;
    if (last_clear_edge == clear_edge || rise < fall) begin
      fail("bench: the clear at the end of the core reset was not accepted");
    end
    seen[edge_number] = 1;
    expect_counter(ADDR_CYCLES, $sformatf("CYCLES after a clear at edge %0d after rst_n rose", edge_number));
    expect_counter(ADDR_OPERATIONS, $sformatf("OPERATIONS after a clear at edge %0d after rst_n rose", edge_number));
  endtask

  // The core keeps counting through an AXI reset alone. The first read, offered while the reset
  // holds and accepted in the first cycle of s_axi_arready, gives the exact counts, and a clear
  // accepted before the reset takes hold acts once.
  task automatic counters_across_axi_resets();
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_after;
    int          loads_before;
    longint      clear_edge;
    for (int b = 0; b < 40; b++) begin
      run(random_block("counters across AXI resets"));
    end
    loads_before = u_array.loads_accepted;
    while (u_array.loads_accepted < loads_before + 16) begin
      tick(1);
    end
    expect_counter(ADDR_OPERATIONS, "OPERATIONS before the AXI reset");
    expect_counter(ADDR_CYCLES, "CYCLES before the AXI reset");
    for (int i = 0; i < 2; i++) begin
      logic [11:0] address;
      address = (i == 0) ? ADDR_OPERATIONS : ADDR_CYCLES;
      fork
        axi_reset(4 + i);
        u_axi.read_at_release(address, data, response, accept_after);
      join
      if (accept_after > 4 || response != OKAY) begin
        fail($sformatf("first counter read after the AXI reset accepted at edge %0d with response %0d", accept_after, response));
      end
      check_counter_read(address, last_read_edge, data, "first read after the AXI reset");
    end

    // a clear with its response waiting when the AXI reset comes
    clear_edge = last_clear_edge;
    u_axi.accept_and_hold(ADDR_OPERATIONS, ADDR_CMD, 32'h2, 4'hF);
    if (last_clear_edge == clear_edge) begin
      fail("bench: the clear before the AXI reset was not accepted");
    end
    axi_reset(4);
    if (s_axi_bvalid || s_axi_rvalid) begin
      fail("a waiting AXI response survived the AXI reset");
    end
    expect_counter(ADDR_CYCLES, "CYCLES after a clear and an AXI reset");
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after a clear and an AXI reset");
    wait_idle(40000, "traffic across the counter reads at AXI resets");
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after the traffic across the AXI resets");
    expect_counter(ADDR_CYCLES, "CYCLES after the traffic across the AXI resets");
    clear_counters();
    check_counters("after the counter reads at AXI resets");
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    bit          same_edge;
    logic [31:0] lines [$];
    logic [11:0] unlisted [5];
    tb_block     block;

    unlisted = '{12'h030, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h3, "CTRL reset value");
    expect_register(ADDR_CMD, 32'h0, "CMD");
    check_status("STATUS at rest");
    for (int a = 4; a < 10; a++) begin
      expect_register(12'(4 * a), 32'h0, "counter after reset");
    end
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after reset");
    expect_counter(ADDR_CYCLES, "CYCLES after reset");

    // CTRL bytes and unlisted bits
    set_control(32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL written 0");
    u_axi.write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h0, response);
    expect_register(ADDR_CTRL, 32'h0, "CTRL written with no strobe");
    u_axi.write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h2, response);
    expect_register(ADDR_CTRL, 32'h0, "CTRL written in byte 1 only");
    u_axi.write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h1, response);
    expect_register(ADDR_CTRL, 32'h3, "CTRL written in byte 0");
    u_axi.write(ADDR_CTRL, 32'h0000_0001, 4'hF, response);
    expect_register(ADDR_CTRL, 32'h1, "CTRL written 1");
    u_array.set_predictor(1, 0);

    // read-only registers ignore writes, unlisted addresses answer SLVERR
    write_register(ADDR_ID, 32'h0, OKAY);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, OKAY);
    write_register(ADDR_COMMITS, 32'h55, OKAY);
    write_register(ADDR_LOAD_HITS, 32'h55, OKAY);
    write_register(ADDR_OPERATIONS, 32'hFFFF_FFFF, OKAY);
    write_register(ADDR_CYCLES, 32'h0, OKAY);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_COMMITS, 32'h0, "COMMITS after a write");
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after a write");
    expect_counter(ADDR_CYCLES, "CYCLES after a write");

    // address bits [1:0] are ignored
    expect_counter(ADDR_OPERATIONS | 12'h3, "OPERATIONS read at 02B");
    expect_counter(ADDR_CYCLES | 12'h2, "CYCLES read at 02E");
    foreach (unlisted[i]) begin
      logic [11:0] address;
      address = unlisted[i];
      u_axi.read(address, data, response);
      if (data != 0 || response != SLVERR) begin
        fail($sformatf("read of unlisted %03x gave %08x with response %0d", address, data, response));
      end
      write_register(address, 32'hFFFF_FFFF, SLVERR);
    end
    expect_register(ADDR_CTRL, 32'h1, "CTRL after unlisted writes");

    // responses held by the slave until taken
    u_axi.response_wait = 3;
    expect_register(ADDR_ID, ID_VALUE, "ID with a slow master");
    write_register(ADDR_CTRL, 32'h1, OKAY);
    u_axi.response_wait = 0;

    // a read and a write of CTRL accepted at one edge
    u_axi.read_and_write(ADDR_CTRL, ADDR_CTRL, 32'h3, 4'hF, data, response, write_response, same_edge);
    if (!same_edge) begin
      fail("read and write of CTRL were not accepted at one edge");
    end
    if (data != 32'h1 || response != OKAY || write_response != OKAY) begin
      fail($sformatf("read of CTRL in the cycle of its write gave %08x, expected the old value 1", data));
    end
    expect_register(ADDR_CTRL, 32'h3, "CTRL after the same-cycle write");
    set_control(32'h1);

    // counters against the events seen
    for (int k = 0; k < 4; k++) begin
      lines.push_back(line_address(k, 7, 2));
      lines.push_back(line_address(k, 8, 2));
    end
    warm_lines(lines);
    check_counters("after the warm-up");
    clear_counters();
    for (int a = 4; a < 10; a++) begin
      expect_register(12'(4 * a), 32'h0, "counter after a clear");
    end
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after a clear");
    expect_counter(ADDR_CYCLES, "CYCLES after a clear");
    block = new_block("hits");
    for (int i = 0; i < 24; i++) begin
      block.add(load(lines[i % 8] + 32'(8 * (i % 8)), 8'hFF, 10'(i), i % 4));
    end
    run(block);
    wait_idle(2000, "hit loads");
    expect_register(ADDR_LOAD_HITS, 32'd24, "LOAD_HITS after 24 hits");
    check_counters("after 24 hits");
    dependence_run("violation for the counters", lines[1] + 32'h10, 10'h2A5, 1);
    u_array.request_flush((u_array.tail + 3) % SLOTS, 0);
    tick(20);
    u_array.request_reserved();
    tick(20);
    block = new_block("misses for the counters");
    for (int i = 0; i < 6; i++) begin
      block.add(load(line_address(i % 4, 9 + i, 6), 8'hFF, 10'(i), i % 4));
    end
    run(block);
    wait_idle(4000, "miss loads");
    check_counters("after flushes, a violation and misses");

    // CMD ignores the strobes
    u_axi.write(ADDR_CMD, 32'h2, 4'h0, response);
    tick(4);
    counter_baseline();
    check_counters("after a clear written without strobes");

    // a read of COMMITS accepted with a counter clear
    u_axi.read_and_write(ADDR_COMMITS, ADDR_CMD, 32'h2, 4'hF, data, response, write_response, same_edge);
    if (data != 32'(u_array.committed_events - base_commits)) begin
      fail($sformatf("COMMITS read with a clear gave %0d, expected the old value %0d", data, u_array.committed_events - base_commits));
    end
    tick(4);
    counter_baseline();
    check_counters("after a clear written with a read");
    counter_clears_in_traffic(lines);
  endtask

  // loads that hit on every port, eight to each slice, over lines that the bank holds
  function automatic tb_block hit_block(logic [31:0] lines [$], string name);
    tb_block     block;
    logic [31:0] slice_lines [4][$];
    foreach (lines[i]) begin
      slice_lines[slice_of(lines[i])].push_back(lines[i]);
    end
    block = new_block(name);
    for (int i = 0; i < BLOCK_OPS; i++) begin
      logic [31:0] line;
      line = slice_lines[i % 4][random.below(slice_lines[i % 4].size())];
      block.add(load(line + 32'(8 * random.below(8)), 8'hFF, 10'(random.below(1024)), random.below(PORTS)));
    end
    block.shuffle(random);
    return block;
  endfunction

  // Counter clears accepted with a read of OPERATIONS or CYCLES at one edge A, while loads are
  // accepted on the ports at the edges around it. The read returns the count before the clear,
  // and later reads count the operations from edge A on and the edges from A+2 on.
  task automatic counter_clears_in_traffic(logic [31:0] lines [$]);
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    bit          same_edge;
    int          loads_before;
    int          taking_before [PORTS + 1];
    int          refusing_before;
    int          in_traffic;
    longint      clear_edge;

    taking_before = edges_taking;
    refusing_before = edges_refusing;
    u_array.max_in_flight = 4;
    for (int b = 0; b < 24; b++) begin
      run(hit_block(lines, "traffic across counter clears"));
    end
    loads_before = u_array.loads_accepted;
    while (u_array.loads_accepted < loads_before + 40) begin
      tick(1);
    end
    in_traffic = 0;
    for (int c = 0; c < 8; c++) begin
      logic [11:0] address;
      address = (c % 2 == 0) ? ADDR_OPERATIONS : ADDR_CYCLES;
      tick(c % 3);
      u_axi.read_and_write(address, ADDR_CMD, 32'h2, 4'hF, data, response, write_response, same_edge);
      clear_edge = last_clear_edge;
      if (!same_edge || clear_edge != last_read_edge) begin
        fail("a counter read and a clear were not accepted at one edge");
      end
      if (response != OKAY || write_response != OKAY) begin
        fail($sformatf("a counter read with a clear answered %0d, the clear %0d", response, write_response));
      end
      check_counter_read(address, last_read_edge, data, "read accepted with a clear in traffic");
      expect_counter(ADDR_OPERATIONS, "OPERATIONS after a clear in traffic");
      expect_counter(ADDR_CYCLES, "CYCLES after a clear in traffic");
      if (transfers_at(clear_edge - 1) > 0 && transfers_at(clear_edge) > 0 && transfers_at(clear_edge + 1) > 0) begin
        in_traffic++;
      end
    end
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after the clears in traffic");
    expect_counter(ADDR_CYCLES, "CYCLES after the clears in traffic");
    if (in_traffic < 4) begin
      fail($sformatf("bench: only %0d of 8 counter clears had transfers at the edges before, at and after them", in_traffic));
    end
    for (int n = 1; n <= PORTS; n++) begin
      if (edges_taking[n] == taking_before[n]) begin
        fail($sformatf("bench: no edge accepted %0d transfers in the traffic across the counter clears", n));
      end
    end
    if (edges_refusing == refusing_before) begin
      fail("bench: no request was held back by a low ready in the traffic across the counter clears");
    end
    wait_idle(20000, "traffic across counter clears");
    u_array.max_in_flight = SLOTS;
    expect_counter(ADDR_OPERATIONS, "OPERATIONS after the traffic across counter clears");
    clear_counters();
    check_counters("after the traffic across counter clears");
  endtask

  // directed cases of the design review
  string cases [$];
  int    case_errors;

  function automatic bit selected(string name);
    foreach (cases[i]) begin
      if (cases[i] == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic case_begin(string name);
    $display("CASE %s begins at cycle %0d", name, cycle);
    case_errors = errors;
  endtask

  task automatic case_end(string name);
    $display("CASE %s %s", name, (errors == case_errors) ? "PASS" : "FAIL");
  endtask

  task automatic fill_to_slot(int slot);
    while (u_array.tail != slot) begin
      tb_block block;
      block = new_block("filler");
      block.add(load(line_address(0, 63, 9), 8'hFF, 10'h3F1, 0));
      run(block);
      wait_idle(2000, "filler");
    end
  endtask

  task automatic dr1_two_store_merge();
    logic [31:0] address;
    address = line_address(1, 9, 2) + 32'h18;
    warm_lines('{address});
    for (int trained = 0; trained < 2; trained++) begin
      tb_block block;
      tb_op    op;
      if (trained == 1) begin
        dependence_run("dr1 training", address, 10'h0D1, 1);
      end
      block = new_block(trained ? "dr1 trained" : "dr1 untrained");
      block.add(store(address, 8'hFF, 64'h1111_2222_3333_4444, 10'h0D0, 0));
      block.add(store(address, 8'h01, 64'h0000_0000_0000_00AB, 10'h0D2, 1));
      op = load(address, 8'hFF, 10'h0D1, 2);
      op.hold = 1;
      block.add(op);
      op = store(address, 8'hFF, 64'h1111_2222_3333_44AB, 10'h0D3, 3);
      op.after = 2;
      block.add(op);
      run(block);
      wait_accepted(block, 0, 200);
      wait_accepted(block, 1, 200);
      tick(6);
      u_array.release_op(block, 2);
      wait_idle(2000, "dr1 block");
      if (block.commits != 1) begin
        fail("dr1: the block was not committed");
      end
      if (trained == 1) begin
        expect_violations(block, 0, "dr1 trained");
      end
    end
  endtask

  task automatic dr2_dispatch_trained_load();
    logic [31:0] address;
    address = line_address(2, 11, 2) + 32'h8;
    warm_lines('{address});
    dependence_run("dr2 training", address, 10'h0E2, 1);
    for (int delay = 0; delay < 4; delay++) begin
      tb_block block;
      tb_op    op;
      wait_idle(2000, "dr2 idle");
      block = new_block("dr2");
      op = store(address, 8'hFF, random.next(), 10'h3FF, 1);
      op.delay = 20;
      block.add(op);
      op = load(address, 8'hFF, 10'h0E2, 0);
      op.delay = delay;
      block.add(op);
      run(block);
      wait_idle(2000, "dr2 block");
      expect_violations(block, 0, "dr2");
    end
  endtask

  task automatic dr3_overflow_youngest_arrival();
    tb_block     blocks [3];
    int          overflows;
    logic [31:0] lines [$];
    for (int i = 0; i < 36; i++) begin
      lines.push_back(32'h0050_0000 + 32'(256 * i));
    end
    warm_lines(lines);
    overflows = u_array.overflow_events;
    blocks[0] = new_block("dr3 head");
    for (int i = 0; i < 4; i++) begin
      tb_op op;
      if (i == 0) begin
        op = store(32'h0050_0000, 8'hFF, random.next(), 10'h0F0, 0);
        op.delay = 60;
      end else begin
        op = load(32'h0050_0000 + 32'(256 * i), 8'hFF, 10'(10'h0F0 + i), i);
      end
      blocks[0].add(op);
    end
    for (int b = 1; b < 3; b++) begin
      blocks[b] = new_block("dr3 younger");
      for (int i = 0; i < 32; i++) begin
        blocks[b].add(load(32'h0050_0000 + 32'(256 * (4 + i)), 8'hFF, 10'(i), 1 + i % 3));
      end
    end
    for (int b = 0; b < 3; b++) begin
      run(blocks[b]);
    end
    wait_idle(20000, "dr3 blocks");
    if (u_array.overflow_events == overflows) begin
      fail("dr3: no overflow was reported");
    end
    if (blocks[0].commits != 1 || blocks[0].overflows != 0) begin
      fail("dr3: the head was named by an overflow or not committed");
    end
    if (!((blocks[1].overflowed_at >= 0 && blocks[1].overflowed_at < blocks[0].committed_at)
          || (blocks[2].overflowed_at >= 0 && blocks[2].overflowed_at < blocks[0].committed_at))) begin
      fail("dr3: no overflow named a younger block before the head was committed");
    end
  endtask

  task automatic dr4_miss_behind_store();
    logic [31:0] x;
    logic [31:0] y;
    tb_block     first;
    tb_block     second;
    tb_block     later;
    tb_op        op;
    x = line_address(0, 21, 7);
    y = line_address(1, 21, 7);
    u_l2.latency_min = 60;
    u_l2.latency_max = 60;
    first = new_block("dr4 stores");
    first.add(store(y + 32'h8, 8'hFF, 64'hA0A0_A0A0_A0A0_A0A0, 10'h101, 1));
    first.add(store(x, 8'h3C, 64'h0B0B_0B0B_0B0B_0B0B, 10'h102, 2));
    first.hold_commit = 1;
    second = new_block("dr4 loads");
    second.add(load(y, 8'hFF, 10'h103, 0));
    op = load(x, 8'hFF, 10'h104, 3);
    op.hold = 1;
    second.add(op);
    run(first);
    run(second);
    wait_accepted(second, 0, 200);
    wait_arrived(first, 200);
    while (u_l2.last_read_line != y[31:6]) begin
      tick(1);
    end
    first.hold_commit = 0;
    wait_committed(first, 200);
    tick(8);
    u_array.release_op(second, 1);
    wait_idle(4000, "dr4 blocks");
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    later = new_block("dr4 later hit");
    later.add(load(x, 8'hFF, 10'h105, 1));
    later.add(load(y + 32'h8, 8'hFF, 10'h106, 2));
    run(later);
    wait_idle(2000, "dr4 later loads");
  endtask

  task automatic dr5_one_slice_rate();
    logic [31:0] lines [$];
    int          start_loads;
    longint      start_cycle;
    real         rate;
    for (int s = 0; s < 8; s++) begin
      lines.push_back(line_address(3, 24 + s, 4));
    end
    warm_lines(lines);
    u_array.max_in_flight = 4;
    for (int b = 0; b < 200; b++) begin
      tb_block block;
      block = new_block("dr5");
      for (int i = 0; i < 8; i++) begin
        block.add(load(lines[random.below(8)] + 32'(8 * random.below(8)), 8'hFF, 10'(i), i % 4));
      end
      run(block);
    end
    tick(100);
    start_loads = u_array.loads_accepted;
    start_cycle = cycle;
    tick(1000);
    rate = real'(u_array.loads_accepted - start_loads) / real'(cycle - start_cycle);
    $display("dr5: %0.3f loads a cycle into one slice", rate);
    if (u_array.backlog.size() == 0) begin
      fail("dr5: the backlog ran out inside the window");
    end
    if (rate < 0.95) begin
      fail($sformatf("dr5: one slice took %0.3f loads a cycle, below 0.95", rate));
    end
    wait_idle(20000, "dr5 blocks");
    u_array.max_in_flight = SLOTS;
  endtask

  task automatic dr6_commit_after_last_store();
    logic [31:0] w;
    w = line_address(1, 33, 3);
    warm_lines('{w, line_address(2, 33, 3)});
    for (int variant = 0; variant < 2; variant++) begin
      tb_block head;
      tb_op    op;
      head = new_block(variant ? "dr6 head with load" : "dr6 head");
      head.add(load(line_address(2, 33, 3), 8'hFF, 10'h1A0, 0));
      op = store(w + 32'h8, 8'hFF, random.next(), 10'h1A1, 1);
      op.delay = 40;
      head.add(op);
      if (variant == 1) begin
        head.add(load(w + 32'h8, 8'h0F, 10'h1A2, 2));
      end
      run(head);
      for (int b = 0; b < 2; b++) begin
        tb_block younger;
        younger = new_block("dr6 younger");
        for (int i = 0; i < 16; i++) begin
          younger.add(load(line_address(1, i, 10 + b), 8'hFF, 10'(i), i % 4));
        end
        run(younger);
      end
      wait_idle(20000, "dr6 blocks");
      if (head.commits != 1) begin
        fail("dr6: the head was not committed");
      end
      expect_violations(head, variant == 1, "dr6");
    end
  endtask

  task automatic dr7_reset_open_fills();
    tb_block earlier;
    tb_block later;
    tb_block block;
    u_l2.latency_min = 40;
    u_l2.latency_max = 40;
    earlier = new_block("dr7 before reset");
    earlier.add(load(line_address(0, 3, 12), 8'hFF, 10'h0A0, 0));
    earlier.add(load(line_address(0, 4, 12), 8'hFF, 10'h0A1, 1));
    run(earlier);
    while (u_l2.reads_open() < 2) begin
      tick(1);
    end
    tick(3);

    // both loads wait for their fills in slice 0 when the reset takes hold, and a probe reaches slice 0 at the first ready edge
    u_array.probe_after_reset = 1;
    core_reset(8);
    u_l2.filled_at.delete();
    later = new_block("dr7 after reset");
    later.add(load(line_address(0, 5, 12), 8'hFF, 10'h0A2, 0));
    later.add(load(line_address(0, 6, 12) + 32'h10, 8'h0F, 10'h0A3, 1));
    run(later);
    wait_idle(4000, "dr7 blocks");
    u_array.probe_after_reset = 0;
    dr7_check_fill_wait(earlier);
    dr7_check_fill_wait(later);

    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    block = new_block("dr7 again");
    for (int s = 3; s < 7; s++) begin
      block.add(load(line_address(0, s, 12) + 32'(8 * s), 8'hFF, 10'(s), s % 4));
    end
    run(block);
    wait_idle(4000, "dr7 loads again");
  endtask

  // The fills open at the reset are dropped, so every load after it misses and is answered from a fill of
  // its own line read after the reset. From that fill's last beat it takes the 10-cycle replay path, and its
  // bank lookup can wait behind the eight beats of the next fill, which take the bank first.
  localparam int FILL_TO_ANSWER = 18;

  task automatic dr7_check_fill_wait(tb_block block);
    foreach (block.ops[i]) begin
      logic [25:0] line;
      longint      took;
      line = block.ops[i].address[31:6];
      if (!u_l2.filled_at.exists(line)) begin
        fail($sformatf("%s: line %08x was not read from L2 after the core reset", block.name, {line, 6'b0}));
      end else begin
        took = block.ops[i].answered_at - u_l2.filled_at[line];
        $display("%s: load %0d answered %0d cycles after its fill", block.name, i, took);
        if (took < 1 || took > FILL_TO_ANSWER) begin
          fail($sformatf("%s: load %0d of line %08x answered at cycle %0d, %0d cycles from the last beat of its fill, outside 1 to %0d",
                         block.name, i, {line, 6'b0}, block.ops[i].answered_at, took, FILL_TO_ANSWER));
        end
      end
    end
  endtask

  task automatic dr8_flush_in_flight_arrival();
    for (int offset = 0; offset < 9; offset++) begin
      tb_block block;
      tb_op    op;
      int      slot;
      longint  accepted_at;
      wait_idle(2000, "dr8 idle");
      block = new_block("dr8");
      block.add(load(line_address(0, 13, 4), 8'hFF, 10'h0C0, 0));
      block.add(store(line_address(2, 13, 4) + 32'h8, 8'hFF, random.next(), 10'h0C1, 1));
      block.add(store(line_address(3, 13, 4), 8'h81, random.next(), 10'h0C2, 2));
      block.hold_commit = 1;
      run(block);
      wait_accepted(block, 1, 200);
      accepted_at = u_array.op_accept_edge(block, 1);
      while (cycle < accepted_at + offset) begin
        tick(1);
      end
      slot = u_array.slot_of(block);
      block.ops[1].delay = 25;
      block.ops[2].delay = 30;
      u_array.request_flush(slot, 0);
      tick(4);
      block.hold_commit = 0;
      wait_idle(2000, "dr8 block");
      if (block.commits != 1 || block.dispatches != 2) begin
        fail($sformatf("dr8: the block was dispatched %0d times and committed %0d times", block.dispatches, block.commits));
      end
    end
  endtask

  task automatic dr10_entry_reuse_forward();
    logic [31:0] x;
    logic [31:0] z;
    x = line_address(0, 17, 5);
    z = line_address(0, 18, 5);
    warm_lines('{x, z});
    for (int offset = 0; offset < 14; offset++) begin
      tb_block first;
      tb_block second;
      tb_op    op;
      first = new_block("dr10 store");
      first.add(store(x, 8'hFF, random.next(), 10'h140, 0));
      second = new_block("dr10 load");
      op = load(x, 8'hFF, 10'h141, 1);
      op.hold = 1;
      second.add(op);
      op = store(z + 32'(8 * (offset % 8)), 8'hFF, random.next(), 10'h142, 2);
      op.hold = 1;
      second.add(op);
      run(first);
      run(second);
      wait_committed(first, 200);
      tick(offset / 2);
      u_array.release_op(second, 0);
      tick(offset % 2);
      u_array.release_op(second, 1);
      wait_idle(2000, "dr10 blocks");
    end
  endtask

  task automatic dr11_late_store_younger_forward();
    logic [31:0] x;
    tb_block     block;
    tb_op        op;
    x = line_address(3, 19, 5);
    warm_lines('{x});
    block = new_block("dr11");
    op = store(x, 8'hFF, random.next(), 10'h150, 1);
    op.delay = 30;
    block.add(op);
    block.add(store(x, 8'hFF, random.next(), 10'h151, 2));
    op = load(x, 8'hFF, 10'h152, 0);
    op.delay = 8;
    block.add(op);
    run(block);
    wait_idle(2000, "dr11 block");
    expect_violations(block, 1, "dr11");
  endtask

  task automatic dr16_commit_l2_stall();
    tb_block blocks [9];
    fill_to_slot(0);
    blocks[0] = new_block("dr16 stores");
    blocks[0].add(store(line_address(0, 22, 6), 8'hFF, random.next(), 10'h160, 0));
    blocks[0].add(store(line_address(1, 22, 6), 8'h0F, random.next(), 10'h161, 1));
    blocks[0].add(store(line_address(2, 22, 6) + 32'h8, 8'hF0, random.next(), 10'h162, 2));
    blocks[0].add(load(line_address(3, 22, 6), 8'hFF, 10'h163, 3));
    blocks[0].hold_commit = 1;
    for (int b = 1; b < 9; b++) begin
      blocks[b] = new_block("dr16 younger");
      blocks[b].add(load(line_address(b % 4, 23, 6), 8'hFF, 10'(b), b % 4));
      if (b == 8) begin
        blocks[b].add(store(line_address(0, 22, 6), 8'hF0, random.next(), 10'h164, 1));
        blocks[b].add(load(line_address(0, 22, 6), 8'hFF, 10'h165, 2));
      end
    end
    for (int b = 0; b < 9; b++) begin
      run(blocks[b]);
    end
    wait_arrived(blocks[0], 500);
    while (u_array.in_flight < SLOTS) begin
      tick(1);
    end
    u_l2.stall_from = cycle + 2;
    u_l2.stall_until = cycle + 52;
    blocks[0].hold_commit = 0;
    wait_idle(4000, "dr16 blocks");
    if (blocks[8].commits != 1) begin
      fail("dr16: the block dispatched into the freed slot was not committed");
    end
  endtask

  task automatic dr17_held_op_across_flush();
    tb_block blocks [4];
    tb_block again;
    tb_block later;
    tb_op    op;
    logic [31:0] x;
    int      waited;
    x = line_address(2, 25, 7);
    warm_lines('{x, line_address(1, 26, 7), line_address(1, 27, 7), line_address(1, 28, 7)});
    fill_to_slot(0);
    blocks[0] = new_block("dr17 congestion");
    for (int i = 0; i < 28; i++) begin
      blocks[0].add(load(line_address(1, 26 + (i % 3), 7) + 32'(8 * (i % 8)), 8'hFF, 10'(i), (i < 6) ? 0 : 1 + (i % 3)));
    end
    blocks[1] = new_block("dr17 filler");
    blocks[1].add(load(line_address(3, 25, 7), 8'hFF, 10'h171, 3));
    blocks[2] = new_block("dr17 filler");
    blocks[2].add(load(line_address(3, 25, 7), 8'hFF, 10'h172, 3));
    blocks[3] = new_block("dr17 old store");
    blocks[3].add(store(x, 8'hFF, 64'hDEAD_DEAD_DEAD_DEAD, 10'h173, 0));
    again = new_block("dr17 next block");
    op = store(x, 8'h0F, 64'h0000_0000_1234_5678, 10'h174, 2);
    op.delay = 20;
    again.add(op);
    again.add(load(x, 8'hF0, 10'h175, 3));
    for (int b = 0; b < 4; b++) begin
      run(blocks[b]);
    end
    waited = 0;
    while (!(u_array.offer_valid[0] && u_array.current[0].slot == 3 && !req_ready[0])) begin
      tick(1);
      waited++;
      if (waited > 300) begin
        abort("dr17: the store of slot 3 was never held on port 0");
      end
    end
    u_array.request_flush(3, 1);
    run(again);
    wait_idle(4000, "dr17 blocks");
    later = new_block("dr17 later");
    later.add(load(x, 8'hFF, 10'h176, 1));
    run(later);
    wait_idle(2000, "dr17 later load");
    if (again.commits != 1 || blocks[3].commits != 0) begin
      fail("dr17: the next block of slot 3 was not committed, or the flushed one was");
    end
  endtask

  task automatic dr18_fill_replaces_draining_way();
    u_l2.latency_min = 10;
    u_l2.latency_max = 10;
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      tb_block     first;
      tb_block     second;
      tb_block     later;
      tb_op        op;
      a = line_address(2, 34 + offset, 1);
      c = line_address(2, 34 + offset, 2);
      b = line_address(2, 34 + offset, 3);
      warm_lines('{a});
      warm_lines('{c});
      first = new_block("dr18 partial store");
      first.add(store(a + 32'h8, 8'h3C, random.next(), 10'h180, 0));
      first.hold_commit = 1;
      second = new_block("dr18 miss");
      op = load(b, 8'hFF, 10'h181, 1);
      op.hold = 1;
      second.add(op);
      run(first);
      run(second);
      wait_arrived(first, 200);
      u_array.release_op(second, 0);
      while (u_l2.last_read_line != b[31:6]) begin
        tick(1);
      end
      tick(offset);
      first.hold_commit = 0;
      wait_idle(2000, "dr18 blocks");
      later = new_block("dr18 later");
      later.add(load(a + 32'h8, 8'hFF, 10'h182, 0));
      later.add(load(a, 8'hFF, 10'h183, 1));
      later.add(load(b, 8'hFF, 10'h184, 2));
      later.add(load(c, 8'hFF, 10'h185, 3));
      run(later);
      wait_idle(2000, "dr18 later loads");
    end
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
  endtask

  task automatic dr19_double_reset_open_read();
    tb_block block;
    u_l2.latency_min = 40;
    u_l2.latency_max = 40;
    block = new_block("dr19 first read");
    block.add(load(line_address(1, 40, 13), 8'hFF, 10'h190, 0));
    run(block);
    while (u_l2.reads_open() == 0) begin
      tick(1);
    end
    core_reset(6);
    wait_idle(4000, "dr19 block after the first reset");
    block = new_block("dr19 second read");
    block.add(load(line_address(1, 41, 13), 8'hFF, 10'h191, 0));
    run(block);
    while (u_l2.reads_open_from_before_reset() != 0 || u_l2.reads_open() == 0) begin
      tick(1);
    end
    core_reset(6);
    block = new_block("dr19 after the second reset");
    block.add(load(line_address(1, 42, 13), 8'hFF, 10'h192, 0));
    block.add(load(line_address(1, 40, 13) + 32'h18, 8'hFF, 10'h193, 1));
    run(block);
    wait_idle(4000, "dr19 blocks");
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    block = new_block("dr19 again");
    block.add(load(line_address(1, 41, 13) + 32'h8, 8'hFF, 10'h194, 2));
    block.add(load(line_address(1, 42, 13) + 32'h10, 8'hFF, 10'h195, 3));
    run(block);
    wait_idle(4000, "dr19 loads again");
  endtask

  // A load that needs two older stores is flushed around its second pass, in every slice.
  task automatic continuation_flush();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] x;
      tb_block     block;
      tb_op        op;
      x = line_address(k, 42, 7) + 32'h10;
      warm_lines('{x});
      for (int offset = 0; offset < 14; offset++) begin
        block = new_block("second pass flushed");
        block.add(store(x, 8'h0F, random.next(), 10'h1C0, 0));
        block.add(store(x, 8'hF0, random.next(), 10'h1C1, 1));
        op = load(x, 8'hFF, 10'h1C2, 2);
        op.hold = 1;
        block.add(op);
        block.hold_commit = 1;
        run(block);
        wait_arrived(block, 200);
        u_array.release_op(block, 2);
        tick(offset);
        u_array.request_flush(u_array.slot_of(block), 1);
        wait_idle(2000, "second pass flushed");
      end

      // the slice still serves a load from two stores, twice over
      for (int i = 0; i < 2; i++) begin
        block = new_block("two stores after the flushes");
        block.add(store(x, 8'h0F, random.next(), 10'h1C3, 0));
        block.add(store(x, 8'hF0, random.next(), 10'h1C4, 1));
        op = load(x, 8'hFF, 10'h1C5, 2);
        op.delay = 12;
        block.add(op);
        run(block);
        wait_idle(2000, "two stores after the flushes");
        if (block.commits != 1) begin
          fail($sformatf("slice %0d did not complete a load from two stores after the flushes", k));
        end
      end
    end
  endtask

  // With stores to other lines waiting in the L2 arbiter, a miss goes next after one store.
  task automatic miss_between_stores();
    for (int k = 0; k < 4; k++) begin
      tb_block     stores_block;
      tb_block     miss_block;
      logic [31:0] line;
      int          first;
      int          position;
      stores_block = new_block("stores to other lines");
      for (int i = 0; i < 8; i++) begin
        stores_block.add(store(line_address(k, 48 + i, 3) + 32'(8 * i), 8'hFF, random.next(), 10'(i), i % 4));
      end
      stores_block.hold_commit = 1;
      run(stores_block);
      wait_arrived(stores_block, 200);
      u_l2.stall_from = cycle + 2;
      u_l2.stall_until = cycle + 80;
      stores_block.hold_commit = 0;
      tick(24);
      line = line_address(k, 60, 30 + k);
      miss_block = new_block("miss behind the stores");
      miss_block.add(load(line, 8'hFF, 10'h1D0, k));
      run(miss_block);
      first = u_l2.accepted.size();
      wait_idle(4000, "miss between stores");
      position = -1;
      for (int i = first; i < u_l2.accepted.size(); i++) begin
        if (position < 0 && !u_l2.accepted[i].write && u_l2.accepted[i].address[31:6] == line[31:6]) begin
          position = i - first;
        end
      end
      if (position < 0 || position > 1) begin
        fail($sformatf("the read of line %08x from slice %0d was L2 request %0d after the stall, behind stores to other lines",
                       line, k, position));
      end
    end
  endtask

  // An arrival report and a load response of a slot are in flight while the slot is flushed, dispatched, flushed and dispatched again.
  task automatic mc1_stale_item_two_dispatches();
    logic [31:0] hit;
    hit = line_address(0, 44, 8);
    warm_lines('{hit});
    u_l2.latency_min = 30;
    u_l2.latency_max = 30;
    u_l2.interleave = 1;
    for (int offset = 2; offset < 14; offset++) begin
      tb_block misses;
      tb_block block;
      tb_op    op;
      int      slot;
      longint  accepted_at;
      longint  third_at;

      // misses in slices 1 to 3 answer in a burst on port 0
      misses = new_block("mc1 misses");
      for (int i = 0; i < 24; i++) begin
        misses.add(load(line_address(1 + i % 3, 44, 20 + offset) + 32'(8 * (i / 3)), 8'hFF, 10'(10'h1E0 + i), 0));
      end
      block = new_block("mc1");
      op = load(hit, 8'hFF, 10'h1F0, 0);
      op.hold = 1;
      block.add(op);
      op = store(hit + 32'h8, 8'hFF, random.next(), 10'h1F1, 1);
      op.hold = 1;
      block.add(op);
      block.hold_commit = 1;
      run(misses);
      run(block);
      wait_reads_open(3, 0);
      tick(50);
      u_array.release_op(block, 0);
      u_array.release_op(block, 1);
      wait_accepted(block, 0, 200);
      wait_accepted(block, 1, 200);
      accepted_at = u_array.op_accept_edge(block, 0);
      while (cycle < accepted_at + offset) begin
        tick(1);
      end

      // first flush, and a second dispatch that sends nothing
      slot = u_array.slot_of(block);
      foreach (block.ops[i]) begin
        block.ops[i].hold = 1;
      end
      u_array.request_flush(slot, 0);
      while (block.dispatches < 2) begin
        tick(1);
        if (cycle > accepted_at + 200) begin
          abort("mc1: the block was not dispatched a second time");
        end
      end
      u_array.request_flush(slot, 0);
      while (block.dispatches < 3) begin
        tick(1);
        if (cycle > accepted_at + 400) begin
          abort("mc1: the block was not dispatched a third time");
        end
      end

      // third dispatch, with the store held back
      third_at = cycle;
      u_array.release_op(block, 0);
      tick(20);
      u_array.release_op(block, 1);
      block.hold_commit = 0;
      wait_idle(4000, "mc1 blocks");
      if (block.commits != 1 || block.dispatches != 3 || u_array.slot_of(block) >= 0) begin
        fail($sformatf("mc1: the block was dispatched %0d times and committed %0d times", block.dispatches, block.commits));
      end
      if (block.ops[1].accepted_at < third_at + 20) begin
        fail($sformatf("mc1: the store of the third dispatch was accepted at cycle %0d, before it was released", block.ops[1].accepted_at));
      end
    end
    u_l2.interleave = 0;
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
  endtask

  // A partial store to A drains while a younger load sends the miss for A, whose way a miss to B has taken.
  task automatic mc2_drain_miss_same_line();
    u_l2.latency_min = 10;
    u_l2.latency_max = 10;
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      tb_block     head;
      tb_block     second;
      tb_block     later;
      tb_op        op;
      int          first;
      int          writes;
      a = line_address(1, 50 + offset, 21);
      c = line_address(1, 50 + offset, 22);
      b = line_address(1, 50 + offset, 23);
      warm_lines('{a});
      warm_lines('{c});
      head = new_block("mc2 partial store");
      head.add(store(a + 32'h8, 8'h01, random.next(), 10'h1A8, 0));
      head.hold_commit = 1;
      second = new_block("mc2 loads");
      op = load(b, 8'hFF, 10'h1A9, 1);
      op.hold = 1;
      second.add(op);
      op = load(a + 32'h8, 8'hFF, 10'h1AA, 2);
      op.hold = 1;
      second.add(op);
      run(head);
      run(second);
      wait_arrived(head, 200);
      first = u_l2.accepted.size();

      // the miss to B takes A's way, and the load of A waits for the set's fill
      u_array.release_op(second, 0);
      while (u_l2.last_read_line != b[31:6]) begin
        tick(1);
      end
      u_array.release_op(second, 1);
      tick(8 + offset);
      head.hold_commit = 0;
      wait_idle(2000, "mc2 blocks");

      // the line read again after both must hold the store
      later = new_block("mc2 later");
      later.add(load(a + 32'h8, 8'hFF, 10'h1AB, 3));
      later.add(load(a, 8'hFF, 10'h1AC, 0));
      run(later);
      wait_idle(2000, "mc2 later loads");
      writes = 0;
      for (int i = first; i < u_l2.accepted.size(); i++) begin
        if (u_l2.accepted[i].write && u_l2.accepted[i].address[31:3] == a[31:3] + 29'd1) begin
          writes++;
        end
      end
      if (writes != 1 || head.commits != 1 || second.commits != 1 || later.commits != 1) begin
        fail($sformatf("mc2: L2 took %0d writes of the store to %08x, and the blocks committed %0d, %0d and %0d times",
                       writes, a + 32'h8, head.commits, second.commits, later.commits));
      end
    end
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
  endtask

  // One store per block at each LSID in each slot, held back, so that only its own arrival
  // completes the block's stores.
  task automatic arrival_every_lsid();
    fill_to_slot(0);
    for (int lsid = 0; lsid < BLOCK_OPS; lsid++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        tb_block block;
        tb_op    op;
        block = new_block("one store");
        for (int i = 0; i < lsid; i++) begin
          block.add(gap());
        end
        op = store(line_address(slot % 4, 46, 11) + 32'(8 * (lsid % 8)), random.any_mask(), random.next(), 10'(lsid),
                   (lsid + slot) % 4);
        op.delay = 6;
        block.add(op);
        run(block);
      end
    end
    wait_idle(20000, "one store per block");
  endtask

  // A late store violates a load in each queue entry of each slice, and the event carries that
  // load's token and hash.
  task automatic violation_every_entry();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      logic [31:0] x;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 36 + i, 10));
      end
      x = line_address(k, 40, 10) + 32'h18;
      lines.push_back(x);
      warm_lines(lines);
      for (int entry = 0; entry < LSQ_ENTRIES - 1; entry++) begin
        tb_block block;
        tb_op    op;
        block = new_block("violation in one entry");
        op = store(x, 8'hFF, random.next(), 10'h3FE, 1);
        op.delay = entry + 12;
        block.add(op);
        for (int i = 0; i < entry; i++) begin
          block.add(load(lines[i % 4] + 32'(8 * (i / 4)), 8'hFF, 10'h3FD, 0));
        end
        block.add(load(x, 8'hFF, 10'(10'h280 + 32 * k + entry), 0));
        block.discard_on_flush = 1;
        run(block);
        wait_idle(2000, "violation in one entry");
        expect_violations(block, 1, "violation in one entry");
      end
    end
  endtask

  // A store in each queue entry of each slice forwards to a younger load and not to an older
  // one, while loads of a still younger block hold the entries below it.
  task automatic forwarding_every_entry();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      logic [31:0] x;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 52 + i, 13));
      end
      x = line_address(k, 56, 13) + 32'h20;
      lines.push_back(x);
      warm_lines(lines);
      for (int entry = 0; entry < LSQ_ENTRIES - 2; entry++) begin
        tb_block older;
        tb_block middle;
        tb_block younger;
        tb_op    op;
        longint  start;
        older = new_block("load older than the store");
        op = load(x, 8'hFF, 10'h3C0, 0);
        op.hold = 1;
        older.add(op);
        middle = new_block("store and a younger load");
        op = store(x, random.any_mask(), random.next(), 10'h3C1, 1);
        op.hold = 1;
        middle.add(op);
        op = load(x, 8'hFF, 10'h3C2, 2);
        op.hold = 1;
        middle.add(op);
        younger = new_block("entries below the store");
        for (int i = 0; i < entry; i++) begin
          younger.add(load(lines[i % 4] + 32'(8 * (i / 4)), 8'hFF, 10'h3C3, 3));
        end
        run(older);
        run(middle);
        run(younger);
        start = cycle;
        while (!(u_array.all_accepted_block(younger) && u_array.all_answered_block(younger))) begin
          tick(1);
          if (cycle - start > 500) begin
            abort("the loads below the store were not answered");
          end
        end
        u_array.release_op(middle, 0);
        wait_arrived(middle, 200);
        u_array.release_op(older, 0);
        u_array.release_op(middle, 1);
        wait_idle(2000, "forwarding from one entry");
      end
    end
  endtask

  task automatic wait_answered(tb_block block, int limit, string what);
    longint start;
    start = cycle;
    while (!u_array.all_answered_block(block)) begin
      tick(1);
      if (cycle - start > limit) begin
        abort($sformatf("%s: the loads of block %0d were not answered within %0d cycles", what, block.id, limit));
      end
    end
  endtask

  // a trained load waits in each queue entry for the store of an older block, the oldest
  // unarrived store although its lsid is above the load's, and then for the store of its own block
  task automatic trained_load_every_entry();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      logic [31:0] x;
      logic [9:0]  trained;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 44 + i, 11));
      end
      x = line_address(k, 48, 11) + 32'h8;
      lines.push_back(x);
      warm_lines(lines);
      trained = 10'(10'h300 + k);
      train_hash(x, trained);
      for (int entry = 0; entry < LSQ_ENTRIES - 2; entry++) begin
        tb_block older;
        tb_block younger;
        tb_op    op;
        int      load_lsid;
        older = new_block("older store held back");
        for (int i = 0; i < BLOCK_OPS - 1; i++) begin
          older.add(gap());
        end
        op = store(line_address((k + 1) % 4, 49, 11), 8'hFF, random.next(), 10'h3FF, 3);
        op.hold = 1;
        older.add(op);
        younger = new_block("trained load in one entry");
        op = store(x, 8'hFF, random.next(), 10'h3FF, 1);
        op.hold = 1;
        younger.add(op);
        for (int i = 0; i < entry; i++) begin
          younger.add(load(lines[i % 4] + 32'(8 * (i / 4)), 8'hFF, 10'h3FD, 0));
        end
        load_lsid = entry + 1;
        op = load(x, 8'hFF, trained, 2);
        op.hold = 1;
        younger.add(op);
        run(older);
        run(younger);

        // entries below the load
        for (int i = 1; i < load_lsid; i++) begin
          while (younger.ops[i].answered_at < 0) begin
            tick(1);
          end
        end

        // load waits behind both stores
        u_array.release_op(younger, load_lsid);
        wait_accepted(younger, load_lsid, 200);
        tick(30);
        u_array.release_op(older, BLOCK_OPS - 1);
        wait_accepted(older, BLOCK_OPS - 1, 200);
        tick(20);
        u_array.release_op(younger, 0);
        wait_idle(2000, "trained load in one entry");
        expect_violations(younger, 0, "trained load in one entry");
        if (younger.ops[load_lsid].answered_at <= younger.ops[0].accepted_at) begin
          fail($sformatf("trained load in entry %0d of slice %0d answered at cycle %0d, before its older store was accepted at %0d",
                         entry, k, younger.ops[load_lsid].answered_at, younger.ops[0].accepted_at));
        end
      end
    end
  endtask

  // a late store finds two issued overlapping loads, one in the second queue entry and one in
  // the last, and names the older; the other loads and a committed block's load fill the queue
  task automatic violation_oldest_of_two();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      logic [31:0] x;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 57 + i, 14));
      end
      x = line_address(k, 61, 14) + 32'h30;
      lines.push_back(x);
      warm_lines(lines);
      for (int swapped = 0; swapped < 2; swapped++) begin
        tb_block below;
        tb_block block;
        tb_op    op;
        int      variant;
        variant = 2 * k + swapped;
        below = new_block("load in the first entry");
        below.add(load(lines[0] + 32'h38, 8'hFF, 10'h3FD, 1));
        below.hold_commit = 1;
        run(below);
        while (below.ops[0].answered_at < 0) begin
          tick(1);
        end

        // loads of lsid 1 and 31 overlap the store, and the send order places them in entries 1 and 31 or the reverse
        block = new_block("two violated loads");
        op = store(x, 8'hFF, random.next(), 10'h3FF, 2);
        op.hold = 1;
        block.add(op);
        for (int i = 1; i < BLOCK_OPS; i++) begin
          if (i == 1) begin
            block.add(load(x, 8'hFF, 10'(10'h341 + 4 * variant), 0));
          end else if (i == BLOCK_OPS - 1) begin
            block.add(load(x, 8'hFF, 10'(10'h342 + 4 * variant), 0));
          end else begin
            block.add(load(lines[i % 4] + 32'(8 * (i / 8)), 8'hFF, 10'h3FD, 0));
          end
        end
        if (swapped) begin
          block.order[1] = BLOCK_OPS - 1;
          block.order[BLOCK_OPS - 1] = 1;
        end
        block.discard_on_flush = 1;
        run(block);
        wait_answered(block, 1000, "two violated loads");

        // the store takes the first entry once the older block has committed
        below.hold_commit = 0;
        wait_committed(below, 500);
        tick(20);
        u_array.release_op(block, 0);
        wait_idle(2000, "two violated loads");
        expect_violations(block, 1, "two violated loads");
        if (block.violated_lsid != 1) begin
          fail($sformatf("two violated loads in slice %0d: the violation named lsid %0d, not the older load of lsid 1",
                         k, block.violated_lsid));
        end
      end
    end
  endtask

  // a younger block holds four entries above the loads of an older block, and a store of the older
  // block takes the entry above them; after the flush of the younger block an older store of the
  // same block reuses the lowest freed entry, and a later load takes the younger store's bytes
  task automatic reuse_below_younger_store();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      logic [31:0] x;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 40 + i, 15));
      end
      x = line_address(k, 44, 15) + 32'h10;
      lines.push_back(x);
      warm_lines(lines);
      for (int entry = 0; entry < LSQ_ENTRIES - 4; entry++) begin
        tb_block block;
        tb_block flushed;
        tb_op    op;
        block = new_block("store reusing a flushed entry");
        for (int i = 0; i < entry; i++) begin
          block.add(load(lines[i % 4] + 32'(8 * (i / 4)), 8'hFF, 10'h3FD, 0));
        end
        op = store(x, 8'hFF, random.next(), 10'h3FF, 1);
        op.hold = 1;
        block.add(op);
        op = store(x, 8'hFF, random.next(), 10'h3FF, 2);
        op.hold = 1;
        block.add(op);
        op = load(x, 8'hFF, 10'h360, 3);
        op.hold = 1;
        block.add(op);
        flushed = new_block("younger block flushed");
        for (int i = 0; i < 4; i++) begin
          flushed.add(load(lines[i] + 32'h38, 8'hFF, 10'h3FD, 0));
        end
        flushed.discard_on_flush = 1;
        run(block);
        run(flushed);
        wait_answered(flushed, 500, "younger block flushed");

        // younger store above the flushed entries, then the older store below it
        u_array.release_op(block, entry + 1);
        wait_accepted(block, entry + 1, 200);
        tick(20);
        u_array.request_flush(u_array.slot_of(flushed), 1);
        while (u_array.slot_of(flushed) >= 0) begin
          tick(1);
        end
        tick(10);
        u_array.release_op(block, entry);
        wait_accepted(block, entry, 200);
        tick(20);
        u_array.release_op(block, entry + 2);
        wait_idle(2000, "store reusing a flushed entry");
        if (block.commits != 1) begin
          fail($sformatf("store reusing entry %0d of slice %0d: the block was committed %0d times", entry, k, block.commits));
        end
      end
    end
  endtask

  // From an idle design, a port takes four operations before its ready first falls, because
  // ready is low only while its four-entry ingress queue is full.
  bit watch_ingress = 0;
  int ingress_taken [PORTS];
  int ingress_before_full [PORTS];

  always @(posedge clk) begin
    if (watch_ingress) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && !req_ready[p] && ingress_before_full[p] < 0) begin
          ingress_before_full[p] = ingress_taken[p];
        end
        if (req_valid[p] && req_ready[p]) begin
          ingress_taken[p]++;
        end
      end
    end
  end

  task automatic ingress_depth();
    for (int k = 0; k < 4; k++) begin
      logic [31:0] lines [$];
      tb_block     block;
      int          filled;
      lines.delete();
      for (int i = 0; i < 4; i++) begin
        lines.push_back(line_address(k, 26 + i, 12));
      end
      warm_lines(lines);
      block = new_block("all ports to one slice");
      for (int i = 0; i < BLOCK_OPS; i++) begin
        block.add(load(lines[i % 4] + 32'(8 * (i / 4)), 8'hFF, 10'(i), i % 4));
      end
      for (int p = 0; p < PORTS; p++) begin
        ingress_taken[p] = 0;
        ingress_before_full[p] = -1;
      end
      watch_ingress = 1;
      run(block);
      wait_idle(2000, "all ports to one slice");
      watch_ingress = 0;
      filled = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (ingress_before_full[p] >= 0) begin
          filled++;
          if (ingress_before_full[p] < 4) begin
            fail($sformatf("port %0d ready fell after %0d operations were taken into its empty ingress queue", p, ingress_before_full[p]));
          end
        end
      end
      if (filled == 0) begin
        fail($sformatf("no ingress queue filled with all ports sending to slice %0d", k));
      end
    end
  endtask

  task automatic test_directed(int part);
    string name;
    if ($value$plusargs("case=%s", name)) begin
      cases.push_back(name);
    end else if (part != 2) begin
      cases = '{"dr1_two_store_merge", "dr2_dispatch_trained_load", "dr3_overflow_youngest_arrival",
                "dr4_miss_behind_store", "dr5_one_slice_rate", "dr6_commit_after_last_store", "dr7_reset_open_fills",
                "mc1_stale_item_two_dispatches", "mc2_drain_miss_same_line", "arrival_every_lsid", "violation_every_entry",
                "trained_load_every_entry"};
    end else begin
      cases = '{"dr8_flush_in_flight_arrival", "dr10_entry_reuse_forward", "dr11_late_store_younger_forward",
                "dr16_commit_l2_stall", "dr17_held_op_across_flush", "dr18_fill_replaces_draining_way",
                "dr19_double_reset_open_read", "continuation_flush", "miss_between_stores", "ingress_depth",
                "forwarding_every_entry", "violation_oldest_of_two", "reuse_below_younger_store"};
    end
    set_control(32'h1);
    foreach (cases[i]) begin
      case_begin(cases[i]);
      case (cases[i])
        "dr1_two_store_merge": dr1_two_store_merge();
        "dr2_dispatch_trained_load": dr2_dispatch_trained_load();
        "dr3_overflow_youngest_arrival": dr3_overflow_youngest_arrival();
        "dr4_miss_behind_store": dr4_miss_behind_store();
        "dr5_one_slice_rate": dr5_one_slice_rate();
        "dr6_commit_after_last_store": dr6_commit_after_last_store();
        "dr7_reset_open_fills": dr7_reset_open_fills();
        "dr8_flush_in_flight_arrival": dr8_flush_in_flight_arrival();
        "dr10_entry_reuse_forward": dr10_entry_reuse_forward();
        "dr11_late_store_younger_forward": dr11_late_store_younger_forward();
        "dr16_commit_l2_stall": dr16_commit_l2_stall();
        "dr17_held_op_across_flush": dr17_held_op_across_flush();
        "dr18_fill_replaces_draining_way": dr18_fill_replaces_draining_way();
        "dr19_double_reset_open_read": dr19_double_reset_open_read();
        "arrival_every_lsid": arrival_every_lsid();
        "violation_every_entry": violation_every_entry();
        "continuation_flush": continuation_flush();
        "miss_between_stores": miss_between_stores();
        "ingress_depth": ingress_depth();
        "forwarding_every_entry": forwarding_every_entry();
        "trained_load_every_entry": trained_load_every_entry();
        "violation_oldest_of_two": violation_oldest_of_two();
        "reuse_below_younger_store": reuse_below_younger_store();
        "mc1_stale_item_two_dispatches": mc1_stale_item_two_dispatches();
        "mc2_drain_miss_same_line": mc2_drain_miss_same_line();
        default: fail($sformatf("unknown case %s", cases[i]));
      endcase
      wait_idle(4000, cases[i]);
      if (u_array.predictor_enable) begin
        set_control(32'h1);
      end
      case_end(cases[i]);
    end
    check_counters("directed");
  endtask

  // watchdog
  longint watchdog_cycles = 80000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      u_array.dump();
      u_l2.dump();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // run selection
  initial begin
    string test;
    int    seed;
    int    part;
    cycle = 0;
    errors = 0;
    error_prints = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("part=%d", part)) begin
      part = 1;
    end
    random = new(seed * 977 + 13);
    u_array.seed(seed * 31 + 7);
    u_l2.seed(seed * 17 + 3);
    if (test == "predictor") begin
      watchdog_cycles = 120000;
    end

    // power-on with both resets
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    axi_rst_n = 1;
    tick(8);
    counter_baseline();

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random(seed);
      "predictor": test_predictor();
      "overflow": test_overflow();
      "misses": test_misses();
      "resets": test_resets();
      "registers": test_registers();
      "directed": test_directed(part);
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_idle(20000, "the run");
    tick(20);
    if (!quiet()) begin
      fail("traffic seen after the run was idle");
    end
    finish_run();
  end

endmodule
