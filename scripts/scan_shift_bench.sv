`timescale 1ns/1ps

module scan_shift_bench;

  parameter int CHAINS = 8;
  parameter int MARGIN = 200;
  parameter string TABLE = "chains.txt";

  // 100 MHz shift clock on every clock port
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = !clk;

`ifdef TOP
  lsq_top dut (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lsq_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // chain table
  int length [CHAINS];
  bit invert [CHAINS];
  int ends [CHAINS];
  int longest = 0;

  initial begin
    int file;
    int chain;
    int flops;
    int inversions;
    int end_port;
    file = $fopen(TABLE, "r");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot read %s", TABLE);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d %d", chain, flops, inversions, end_port) != 4 || chain != line) begin
        $display("FAIL scan_shift: %s has no line for chain %0d", TABLE, line);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = inversions[0];
      ends[chain] = end_port;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
  end

  // shift
  // A new bit goes in at each falling edge, and the bit put in a chain's length of cycles earlier is
  // expected at its scan_out just before, inverted when the chain holds an odd number of inversions.
  logic [CHAINS-1:0] history [];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [CHAINS-1:0] sent;
  int seed = 1;
  int cycles;

  initial begin
    #1;
    cycles = longest + MARGIN;
    history = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && ends[chain] >= 0) begin
          sent = history[cycle - length[chain]];
          if (scan_out[ends[chain]] !== (sent[chain] ^ invert[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = $random(seed) >> 16;
      end
      history[cycle] = sent;
      scan_in = sent;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ends[chain] < 0) begin
        $display("FAIL scan_shift: chain %0d reaches no scan_out", chain);
      end else if (ends[chain] != chain) begin
        $display("FAIL scan_shift: chain %0d reaches scan_out[%0d], not its own", chain, ends[chain]);
      end else if (errors[chain] > 0) begin
        $display("FAIL scan_shift: chain %0d (%0d flops, to scan_out[%0d]) missed %0d of %0d bits, first at cycle %0d",
                 chain, length[chain], ends[chain], errors[chain], cycles - length[chain], first_error[chain]);
      end else begin
        $display("chain %0d: %0d flops to scan_out[%0d], %0d bits delivered", chain, length[chain], ends[chain],
                 cycles - length[chain]);
      end
    end
    $display("scan_shift: %0d chains shifted for %0d cycles, each checked from its length on", CHAINS, cycles);
    $finish;
  end

endmodule
