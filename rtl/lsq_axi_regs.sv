module lsq_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // control toward the core domain
  output logic [1:0]  control,
  output logic [1:0]  command,

  // core-domain status and counters, read on the synchronous path
  input  logic        core_running,
  input  logic [7:0]  slots_in_flight,
  input  logic [2:0]  head_slot,
  input  logic [31:0] commits,
  input  logic [31:0] violations,
  input  logic [31:0] overflows,
  input  logic [31:0] flushes,
  input  logic [31:0] load_hits,
  input  logic [31:0] load_misses,
  input  logic [31:0] operations,
  input  logic [31:0] cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4C53_5101;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_CMD = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_COMMITS = 10'h004;
  localparam logic [9:0] REG_VIOLATIONS = 10'h005;
  localparam logic [9:0] REG_OVERFLOWS = 10'h006;
  localparam logic [9:0] REG_FLUSHES = 10'h007;
  localparam logic [9:0] REG_LOAD_HITS = 10'h008;
  localparam logic [9:0] REG_LOAD_MISSES = 10'h009;
  localparam logic [9:0] REG_OPERATIONS = 10'h00A;
  localparam logic [9:0] REG_CYCLES = 10'h00B;

  logic        write_ready;
  logic        write_now;
  logic        write_error;
  logic [9:0]  write_word;
  logic [31:0] read_data;
  logic        read_error;
  logic        rvalid_next;

  // the write address and data are taken together, one cycle after both are offered
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_now = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign write_word = s_axi_awaddr[11:2];

  always_comb begin
    case (write_word)
      REG_ID, REG_CTRL, REG_CMD, REG_STATUS, REG_COMMITS, REG_VIOLATIONS, REG_OVERFLOWS, REG_FLUSHES, REG_LOAD_HITS, REG_LOAD_MISSES, REG_OPERATIONS, REG_CYCLES: write_error = 1'b0;
      default: write_error = 1'b1;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      control <= 2'b11;
      command <= 2'b00;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !s_axi_bvalid;
      command <= 2'b00;
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
        if (write_word == REG_CTRL && s_axi_wstrb[0]) begin
          control <= s_axi_wdata[1:0];
        end
        if (write_word == REG_CMD) begin
          command <= s_axi_wdata[1:0];
        end
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // register read
  always_comb begin
    read_error = 1'b0;
    case (s_axi_araddr[11:2])
      REG_ID: read_data = ID_VALUE;
      REG_CTRL: read_data = {30'd0, control};
      REG_CMD: read_data = 32'd0;
      REG_STATUS: read_data = {13'd0, head_slot, slots_in_flight, 7'd0, core_running};
      REG_COMMITS: read_data = commits;
      REG_VIOLATIONS: read_data = violations;
      REG_OVERFLOWS: read_data = overflows;
      REG_FLUSHES: read_data = flushes;
      REG_LOAD_HITS: read_data = load_hits;
      REG_LOAD_MISSES: read_data = load_misses;
      REG_OPERATIONS: read_data = operations;
      REG_CYCLES: read_data = cycles;
      default: begin
        read_data = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  assign rvalid_next = (s_axi_arvalid && s_axi_arready) || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_arready <= !rvalid_next;
      s_axi_rvalid <= rvalid_next;
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rdata <= read_data;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

endmodule
