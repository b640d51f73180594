`timescale 1ns/1ps

module counter_wrap_bench;

  parameter int CHAINS = 40;
  parameter string TABLE = "chains.txt";
  parameter string FLIPS = "flips.txt";
  parameter string COUNTERS = "counters.txt";
  parameter int FLUSH_COMMANDS = 6;
  parameter int PORT_OPERATIONS = 2;
  parameter int TRAFFIC_CYCLES = 400;

  localparam int PORTS = 4;
  localparam int MAX_COUNTERS = 8;
  localparam logic [1:0] CMD_FLUSH = 2'd2;
  localparam logic [2:0] IDLE_SLOT = 3'd5;
  localparam real HALF = 5.0;
  localparam real AHEAD = 0.010;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [PORTS-1:0] req_valid = '0;
  wire  [PORTS-1:0] req_ready;
  logic [31:0] req_addr [PORTS];
  logic [7:0]  req_token [PORTS];
  wire  [PORTS-1:0] rsp_valid;

  logic        blk_valid = 1'b0;
  wire         blk_ready;
  logic [1:0]  blk_cmd = '0;
  logic [2:0]  blk_slot = '0;
  wire         blk_evt_valid;
  wire         l2_req_valid;

  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_addr[p] = '0;
      req_token[p] = '0;
    end
  end

  lsq_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_store     (1'b0),
    .req0_addr      (req_addr[0]),
    .req0_data      (64'd0),
    .req0_mask      (8'hFF),
    .req0_token     (req_token[0]),
    .req0_hash      (10'd0),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_store     (1'b0),
    .req1_addr      (req_addr[1]),
    .req1_data      (64'd0),
    .req1_mask      (8'hFF),
    .req1_token     (req_token[1]),
    .req1_hash      (10'd0),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_store     (1'b0),
    .req2_addr      (req_addr[2]),
    .req2_data      (64'd0),
    .req2_mask      (8'hFF),
    .req2_token     (req_token[2]),
    .req2_hash      (10'd0),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_store     (1'b0),
    .req3_addr      (req_addr[3]),
    .req3_data      (64'd0),
    .req3_mask      (8'hFF),
    .req3_token     (req_token[3]),
    .req3_hash      (10'd0),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_data      (),
    .rsp0_token     (),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_data      (),
    .rsp1_token     (),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_data      (),
    .rsp2_token     (),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_data      (),
    .rsp3_token     (),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_cmd        (blk_cmd),
    .blk_slot       (blk_slot),
    .blk_store_mask (32'd0),
    .blk_evt_valid  (blk_evt_valid),
    .blk_evt_kind   (),
    .blk_evt_slot   (),
    .blk_evt_token  (),
    .blk_evt_hash   (),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (1'b1),
    .l2_req_write   (),
    .l2_req_addr    (),
    .l2_req_data    (),
    .l2_req_mask    (),
    .l2_req_id      (),
    .l2_fill_valid  (1'b0),
    .l2_fill_ready  (),
    .l2_fill_data   (64'd0),
    .l2_fill_id     (4'd0),
    .l2_fill_last   (1'b0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // clocks
  // In shift both ports carry the scan clock, and afterwards axi_clk is clk divided by 2. axi_clk runs
  // 10 ps ahead of clk, the skew that the interface allows: the netlist has no delays, and the offset
  // keeps an AXI flop on a common edge from taking the core value of after that edge, as the hold
  // margins of the routed trees do.
  logic shift_clock = 1'b0;

  initial begin
    forever begin
      #(HALF - AHEAD) axi_clk = shift_clock ? 1'b1 : !axi_clk;
      #(AHEAD) clk = 1'b1;
      #(HALF - AHEAD) if (shift_clock) axi_clk = 1'b0;
      #(AHEAD) clk = 1'b0;
    end
  end

  // tables
  int length [CHAINS];
  bit invert [CHAINS];
  int ends [CHAINS];
  int longest = 0;
  bit flip [];
  int counters = 0;
  string name [MAX_COUNTERS];
  logic [11:0] address [MAX_COUNTERS];
  string kind [MAX_COUNTERS];
  logic [31:0] start [MAX_COUNTERS];

  task automatic cannot_run(input string message);
    $display("FAIL counter_wrap: %s", message);
    $finish_and_return(2);
  endtask

  task automatic read_tables;
    int file;
    int chain;
    int flops;
    int inversions;
    int end_port;
    int position;
    string text;
    string counting;
    logic [11:0] word;
    logic [31:0] value;
    file = $fopen(TABLE, "r");
    if (file == 0) begin
      cannot_run($sformatf("cannot read %s", TABLE));
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %d", chain, flops, inversions, end_port) != 4 || chain != line) begin
        cannot_run($sformatf("%s has no line for chain %0d", TABLE, line));
      end
      if (end_port < 0) begin
        cannot_run($sformatf("chain %0d reaches no scan_out", chain));
      end
      length[chain] = flops;
      invert[chain] = inversions[0];
      ends[chain] = end_port;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);

    flip = new[CHAINS * longest];
    file = $fopen(FLIPS, "r");
    if (file == 0) begin
      cannot_run($sformatf("cannot read %s", FLIPS));
    end
    while ($fscanf(file, "%d %d", chain, position) == 2) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
        cannot_run($sformatf("%s names position %0d of chain %0d", FLIPS, position, chain));
      end
      flip[chain * longest + position] = 1'b1;
    end
    $fclose(file);

    file = $fopen(COUNTERS, "r");
    if (file == 0) begin
      cannot_run($sformatf("cannot read %s", COUNTERS));
    end
    while (counters < MAX_COUNTERS && $fscanf(file, "%s %h %s %h", text, word, counting, value) == 4) begin
      if (counting != "flush" && counting != "operation" && counting != "cycle") begin
        cannot_run($sformatf("%s counts by '%s', not flush, operation or cycle", text, counting));
      end
      name[counters] = text;
      address[counters] = word;
      kind[counters] = counting;
      start[counters] = value;
      counters++;
    end
    $fclose(file);
    if (counters == 0) begin
      cannot_run($sformatf("%s names no counter", COUNTERS));
    end
  endtask

  // functional edges, counted from the first after the load
  int edge_number = 0;

  task automatic step;
    @(negedge clk);
    edge_number++;
  endtask

  // quiet ports
  // Nothing is dispatched, so a response, an event or an L2 request after the load means that the
  // loaded state was not the idle one.
  bit functional = 1'b0;
  int noise = 0;
  int first_noise = -1;

  always @(negedge clk) begin
    if (functional && (rsp_valid !== '0 || blk_evt_valid !== 1'b0 || l2_req_valid !== 1'b0)) begin
      noise++;
      if (first_noise < 0) begin
        first_noise = edge_number;
      end
    end
  end

  // load
  // The flops are first reset with the core held in reset, so that every counter holds 0. Each chain is
  // then shifted for the longest chain's length, and what leaves scan_out goes back in at scan_in, less
  // the chain's inversion, at the cycle that lands it on the flop it left. It goes back inverted for the
  // start value's 1 bits and the second stage of the core reset synchronizer, and unknown bits go back
  // as 0. The slices' reset registers stay in reset and follow the spine out of it as after any reset.
  int unknown_bits = 0;

  task automatic load;
    logic [CHAINS-1:0] unloaded [];
    logic [CHAINS-1:0] sample;
    logic bit_out;
    int position;
    unloaded = new[longest + 1];
    repeat (8) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    while (axi_clk) begin
      @(negedge clk);
    end

    for (int cycle = 1; cycle <= longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain] = scan_out[ends[chain]];
      end
      unloaded[cycle] = sample;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = longest - cycle;
        if (position < length[chain]) begin
          sample = unloaded[cycle - (longest - length[chain])];
          bit_out = sample[chain];
          if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
            if (flip[chain * longest + position]) begin
              cannot_run($sformatf("flop %0d of chain %0d, to be set, unloaded as %b", position, chain, bit_out));
            end
            unknown_bits++;
            scan_in[chain] = 1'b0;
          end else begin
            scan_in[chain] = bit_out ^ invert[chain] ^ flip[chain * longest + position];
          end
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      if (cycle == 1) begin
        shift_clock = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
        rst_n = 1'b1;
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    shift_clock = 1'b0;
    scan_in = '0;
    functional = 1'b1;
  endtask

  // traffic
  // Flush commands name slot 0 with no block in flight, so each is ignored and counted. Loads name a
  // slot that is never dispatched, so each is accepted and dropped.
  int flush_edges [FLUSH_COMMANDS];
  int operation_edges [PORTS * PORT_OPERATIONS];
  int flushes_sent = 0;
  int operations_sent = 0;
  int port_sent [PORTS];

  task automatic traffic(input bit flushes, input bit operations);
    int flushes_due;
    int operations_due;
    flushes_due = flushes ? FLUSH_COMMANDS : 0;
    operations_due = operations ? PORT_OPERATIONS : 0;
    for (int p = 0; p < PORTS; p++) begin
      port_sent[p] = 0;
    end
    while (flushes_sent < flushes_due || operations_sent < PORTS * operations_due) begin
      if (edge_number >= TRAFFIC_CYCLES) begin
        cannot_run($sformatf("%0d of %0d flush commands and %0d of %0d operations accepted in %0d cycles",
                              flushes_sent, flushes_due, operations_sent, PORTS * operations_due, edge_number));
      end
      blk_valid = flushes_sent < flushes_due;
      blk_cmd = CMD_FLUSH;
      blk_slot = 3'd0;
      if (blk_valid && blk_ready === 1'b1) begin
        flush_edges[flushes_sent] = edge_number + 1;
        flushes_sent++;
      end
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] = port_sent[p] < operations_due;
        req_token[p] = {IDLE_SLOT, 5'(PORTS * port_sent[p] + p)};
        req_addr[p] = 32'h0000_1000 + 32'(8 * (PORTS * port_sent[p] + p));
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          operation_edges[operations_sent] = edge_number + 1;
          operations_sent++;
          port_sent[p]++;
        end
      end
      step();
    end
    blk_valid = 1'b0;
    req_valid = '0;
  endtask

  // register read
  // An AXI edge follows each negedge at which axi_clk is low.
  task automatic read_register(input logic [11:0] word, output logic [31:0] data, output logic [1:0] response,
                               output int accepted);
    s_axi_araddr = word;
    s_axi_arvalid = 1'b1;
    accepted = -1;
    while (accepted < 0) begin
      if (!axi_clk && s_axi_arready === 1'b1) begin
        accepted = edge_number + 1;
      end
      step();
      if (edge_number > TRAFFIC_CYCLES + 100) begin
        cannot_run($sformatf("no read accepted at 0x%03h", word));
      end
    end
    s_axi_arvalid = 1'b0;
    while (axi_clk || s_axi_rvalid !== 1'b1) begin
      step();
      if (edge_number > accepted + 8) begin
        cannot_run($sformatf("no read data from 0x%03h", word));
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    step();
  endtask

  // check
  // A read accepted at edge R returns the flushes and operations accepted up to edge R-3 and the cycles
  // up to edge R-1. The core is out of reset from the first edge after the load.
  initial begin
    bit any_flush;
    bit any_operation;
    logic [31:0] data;
    logic [1:0] response;
    int accepted;
    longint increments;
    logic [31:0] expected;
    int mismatches;
    string names;

    read_tables();
    load();
    $display("counter_wrap: load shifted %0d cycles, %0d unknown bits loaded as 0", longest, unknown_bits);

    any_flush = 1'b0;
    any_operation = 1'b0;
    for (int i = 0; i < counters; i++) begin
      any_flush |= kind[i] == "flush";
      any_operation |= kind[i] == "operation";
    end
    traffic(any_flush, any_operation);
    repeat (4) step();

    mismatches = 0;
    names = "";
    for (int i = 0; i < counters; i++) begin
      read_register(address[i], data, response, accepted);
      increments = 0;
      if (kind[i] == "flush") begin
        for (int j = 0; j < flushes_sent; j++) begin
          increments += flush_edges[j] <= accepted - 3;
        end
      end else if (kind[i] == "operation") begin
        for (int j = 0; j < operations_sent; j++) begin
          increments += operation_edges[j] <= accepted - 3;
        end
      end else begin
        increments = accepted - 1;
      end
      expected = start[i] + 32'(increments);
      $display("counter_wrap: %s start 0x%08h increments %0d read 0x%08h expected 0x%08h", name[i], start[i],
               increments, data, expected);
      if (longint'(start[i]) + increments < 64'h1_0000_0000) begin
        cannot_run($sformatf("%s does not reach the wrap from 0x%08h in %0d counts", name[i], start[i], increments));
      end
      if (response !== 2'b00) begin
        $display("FAIL counter_wrap: %s at 0x%03h answered with response %b", name[i], address[i], response);
        mismatches++;
      end else if (data !== expected) begin
        $display("FAIL counter_wrap: %s read 0x%08h, expected 0x%08h", name[i], data, expected);
        mismatches++;
      end
      if (names != "") begin
        names = {names, " "};
      end
      names = {names, name[i]};
    end

    if (noise > 0) begin
      cannot_run($sformatf("the ports were not quiet after the load, %0d cycles from edge %0d", noise, first_noise));
    end
    if (mismatches > 0) begin
      $finish_and_return(1);
    end
    $display("PASS counter_wrap: %s read as counted across the wrap", names);
    $finish;
  end

endmodule
