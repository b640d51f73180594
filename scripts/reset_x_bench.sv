`timescale 1ns/1ps

module reset_x_bench;
  import lsq_pkg::*;

  localparam real PERIOD = 1.111;

  // clocks, resets and test
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // request and response ports
  logic        req0_valid = 1'b0, req1_valid = 1'b0, req2_valid = 1'b0, req3_valid = 1'b0;
  logic        req0_ready, req1_ready, req2_ready, req3_ready;
  logic        req0_store = 1'b0, req1_store = 1'b0, req2_store = 1'b0, req3_store = 1'b0;
  logic [31:0] req0_addr = '0, req1_addr = '0, req2_addr = '0, req3_addr = '0;
  logic [63:0] req0_data = '0, req1_data = '0, req2_data = '0, req3_data = '0;
  logic [7:0]  req0_mask = '0, req1_mask = '0, req2_mask = '0, req3_mask = '0;
  logic [7:0]  req0_token = '0, req1_token = '0, req2_token = '0, req3_token = '0;
  logic [9:0]  req0_hash = '0, req1_hash = '0, req2_hash = '0, req3_hash = '0;
  logic        rsp0_valid, rsp1_valid, rsp2_valid, rsp3_valid;
  logic [63:0] rsp0_data, rsp1_data, rsp2_data, rsp3_data;
  logic [7:0]  rsp0_token, rsp1_token, rsp2_token, rsp3_token;

  // block control and events
  logic        blk_valid = 1'b0;
  logic        blk_ready;
  logic [1:0]  blk_cmd = '0;
  logic [2:0]  blk_slot = '0;
  logic [31:0] blk_store_mask = '0;
  logic        blk_evt_valid;
  logic [1:0]  blk_evt_kind;
  logic [2:0]  blk_evt_slot;
  logic [7:0]  blk_evt_token;
  logic [9:0]  blk_evt_hash;

  // L2 request and fill
  logic        l2_req_valid;
  logic        l2_req_ready = 1'b1;
  logic        l2_req_write;
  logic [31:0] l2_req_addr;
  logic [63:0] l2_req_data;
  logic [7:0]  l2_req_mask;
  logic [3:0]  l2_req_id;
  logic        l2_fill_valid = 1'b0;
  logic        l2_fill_ready;
  logic [63:0] l2_fill_data = '0;
  logic [3:0]  l2_fill_id = '0;
  logic        l2_fill_last = 1'b0;

  // AXI4-Lite slave
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  lsq_top dut (.*);

  // axi_clk is clk divided by two, rising edges in the same time step
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PERIOD / 2);
    forever begin
      axi_clk = !axi_clk;
      #(PERIOD);
    end
  end

  // control outputs
  int failures = 0;
  string reported [$];
  logic checking = 1'b0;
  string phase = "power-on";

  // the first unknown sample of each output is printed
  function automatic bit first_report(input string name);
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return 1'b0;
      end
    end
    reported.push_back(name);
    return 1'b1;
  endfunction

  `define CONTROL(name) \
    if (checking && $isunknown(name)) begin \
      failures++; \
      if (first_report(`"name`")) begin \
        $display("FAIL reset_x: %s is %b at %0.3f ns (%s)", `"name`", name, $realtime, phase); \
      end \
    end

  always @(negedge clk) begin
    `CONTROL(req0_ready)
    `CONTROL(req1_ready)
    `CONTROL(req2_ready)
    `CONTROL(req3_ready)
    `CONTROL(rsp0_valid)
    `CONTROL(rsp1_valid)
    `CONTROL(rsp2_valid)
    `CONTROL(rsp3_valid)
    `CONTROL(blk_ready)
    `CONTROL(blk_evt_valid)
    `CONTROL(blk_evt_kind)
    `CONTROL(l2_req_valid)
    `CONTROL(l2_req_write)
    `CONTROL(l2_fill_ready)
    `CONTROL(s_axi_awready)
    `CONTROL(s_axi_wready)
    `CONTROL(s_axi_bvalid)
    `CONTROL(s_axi_bresp)
    `CONTROL(s_axi_arready)
    `CONTROL(s_axi_rvalid)
    `CONTROL(s_axi_rresp)
    `CONTROL(scan_out)
  end

  // activity seen, so that a quiet run does not pass
  int responses = 0;
  int line_reads = 0;
  int axi_responses = 0;
  int ready_low = 0;

  always @(posedge clk) begin
    if (checking) begin
      responses += rsp0_valid + rsp1_valid + rsp2_valid + rsp3_valid;
      line_reads += l2_req_valid && l2_req_ready && !l2_req_write;
      ready_low += !req0_ready && !blk_ready && !l2_fill_ready;
    end
  end

  always @(posedge axi_clk) begin
    if (checking) begin
      axi_responses += (s_axi_bvalid && s_axi_bready) + (s_axi_rvalid && s_axi_rready);
    end
  end

  // L2 answers each line read with eight beats
  logic [3:0] read_ids [$];
  int beat = 0;

  always @(posedge clk) begin
    if (l2_req_valid && l2_req_ready && !l2_req_write) begin
      read_ids.push_back(l2_req_id);
    end
    if (l2_fill_valid && l2_fill_ready) begin
      if (l2_fill_last) begin
        void'(read_ids.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
  end

  always @(negedge clk) begin
    if (!(l2_fill_valid && !l2_fill_ready)) begin
      l2_fill_valid = read_ids.size() > 0;
      l2_fill_id = read_ids.size() > 0 ? read_ids[0] : '0;
      l2_fill_data = {32'h0, 29'(beat), 3'd0};
      l2_fill_last = beat == 7;
    end
  end

  // traffic
  task automatic command(input logic [1:0] cmd, input logic [2:0] slot, input logic [31:0] store_mask);
    @(negedge clk);
    blk_valid = 1'b1;
    blk_cmd = cmd;
    blk_slot = slot;
    blk_store_mask = store_mask;
    do @(posedge clk); while (!blk_ready);
    @(negedge clk);
    blk_valid = 1'b0;
  endtask

  task automatic operations(input logic [2:0] slot);
    @(negedge clk);
    req0_valid = 1'b1;
    req0_store = 1'b1;
    req0_addr = 32'h0000_1040;
    req0_data = 64'h0123_4567_89ab_cdef;
    req0_mask = 8'hff;
    req0_token = {slot, 5'd0};
    req1_valid = 1'b1;
    req1_store = 1'b0;
    req1_addr = 32'h0000_1040;
    req1_mask = 8'h0f;
    req1_token = {slot, 5'd1};
    req2_valid = 1'b1;
    req2_store = 1'b0;
    req2_addr = 32'h0000_2080;
    req2_mask = 8'hf0;
    req2_token = {slot, 5'd2};
    fork
      begin
        do @(posedge clk); while (!req0_ready);
        @(negedge clk);
        req0_valid = 1'b0;
      end
      begin
        do @(posedge clk); while (!req1_ready);
        @(negedge clk);
        req1_valid = 1'b0;
      end
      begin
        do @(posedge clk); while (!req2_ready);
        @(negedge clk);
        req2_valid = 1'b0;
      end
    join
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    do @(posedge axi_clk); while (!s_axi_awready);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk); while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic traffic(input logic [2:0] slot);
    command(CMD_DISPATCH, slot, 32'h0000_0001);
    fork
      operations(slot);
      axi_write(12'h004, 32'h0000_0001);
      axi_read(12'h00c);
    join
  endtask

  // a reset is held for 8 cycles of its clock, and checking starts once both have taken hold
  initial begin
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    phase = "after power-on";
    repeat (10) @(posedge clk);
    traffic(3'd0);
    repeat (30) @(posedge clk);

    // core reset alone, with a line read outstanding
    phase = "core reset";
    traffic(3'd1);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = "after core reset";
    repeat (40) @(posedge clk);

    // AXI reset alone, with a read and a write in flight
    phase = "AXI reset";
    fork
      axi_write(12'h004, 32'h0000_0002);
      axi_read(12'h010);
      begin
        repeat (3) @(posedge clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (8) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
      end
    join
    phase = "after AXI reset";
    repeat (40) @(posedge clk);

    $display("reset_x: %0d responses, %0d line reads, %0d AXI responses, %0d cycles with the core readies low",
             responses, line_reads, axi_responses, ready_low);
    if (responses == 0 || line_reads == 0 || axi_responses == 0) begin
      $display("FAIL reset_x: the traffic did not reach the outputs");
    end else if (failures == 0) begin
      $display("PASS reset_x: no control output unknown");
    end else begin
      $display("FAIL reset_x: %0d unknown control output samples", failures);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000);
    $display("FAIL reset_x: bench did not finish within 2000 cycles");
    $finish;
  end

endmodule
