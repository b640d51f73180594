module lsq_spine_pick #(
  parameter int INDEX_WIDTH = 2
) (
  input  logic [(1<<INDEX_WIDTH)-1:0] request,
  input  logic [INDEX_WIDTH-1:0]      first,
  output logic [(1<<INDEX_WIDTH)-1:0] grant,
  output logic [INDEX_WIDTH-1:0]      index,
  output logic                        found
);

  localparam int WIDTH = 1 << INDEX_WIDTH;

  logic [INDEX_WIDTH-1:0] candidate;

  // first request at or after the given position
  always_comb begin
    grant = '0;
    index = first;
    found = 1'b0;
    for (int offset = 0; offset < WIDTH; offset++) begin
      candidate = first + INDEX_WIDTH'(offset);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        index = candidate;
        found = 1'b1;
      end
    end
  end

endmodule
