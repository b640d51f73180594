module lsq_store_data
  import lsq_pkg::*;
#(
  localparam int INDEX = $clog2(LSQ_ENTRIES)
) (
  input  logic             clk,

  // store arrivals
  input  logic             write,
  input  logic [INDEX-1:0] write_entry,
  input  logic [63:0]      write_data,
  input  logic [7:0]       write_mask,

  // forwarding reads of the load pipeline
  input  logic             load_read,
  input  logic [INDEX-1:0] load_entry,

  // drain reads, taken when no load reads
  input  logic             drain_read,
  input  logic [INDEX-1:0] drain_entry,
  output logic             drain_grant,

  output logic [63:0]      read_data
);

  logic [INDEX-1:0] read_entry;
  logic [63:0]      bit_mask;

  assign drain_grant = drain_read && !load_read;
  assign read_entry = load_read ? load_entry : drain_entry;

  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign bit_mask[8*b +: 8] = {8{write_mask[b]}};
  end

  lsq_regfile_64x64 u_regfile (
    .clk           (clk),
    .read_enable   (load_read || drain_read),
    .read_address  (6'(read_entry)),
    .read_data     (read_data),
    .write_enable  (write),
    .write_address (6'(write_entry)),
    .write_data    (write_data),
    .write_mask    (bit_mask)
  );

endmodule
