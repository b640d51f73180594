package lsq_pkg;

  // sizes
  localparam int LSQ_ENTRIES = 32;
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SLOTS = 8;
  localparam int BLOCK_OPS = 32;

  // credits across the spine to slice boundary
  localparam int REQUEST_CREDITS = 6;
  localparam int RESPONSE_CREDITS = 8;
  localparam int DRAIN_CREDITS = 4;
  localparam int MISS_CREDITS = 2;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int SPINE_CORE_CHAINS = 6;
  localparam int SPINE_AXI_CHAINS = 2;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + SPINE_CORE_CHAINS + SPINE_AXI_CHAINS;

  // block control
  localparam logic [1:0] CMD_DISPATCH = 2'd0;
  localparam logic [1:0] CMD_COMMIT = 2'd1;
  localparam logic [1:0] CMD_FLUSH = 2'd2;

  // block events
  localparam logic [1:0] EVT_STORES_ARRIVED = 2'd0;
  localparam logic [1:0] EVT_COMMITTED = 2'd1;
  localparam logic [1:0] EVT_VIOLATION = 2'd2;
  localparam logic [1:0] EVT_OVERFLOW = 2'd3;

  // cycles of blk_ready low after a flush
  localparam int FLUSH_CLEAN = 8;

endpackage
