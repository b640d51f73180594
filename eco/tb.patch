diff -ru a/tb/lsq_tb.sv b/tb/lsq_tb.sv
--- a/tb/lsq_tb.sv
+++ b/tb/lsq_tb.sv
@@ -14,6 +14,8 @@
   localparam logic [11:0] ADDR_FLUSHES = 12'h01C;
   localparam logic [11:0] ADDR_LOAD_HITS = 12'h020;
   localparam logic [11:0] ADDR_LOAD_MISSES = 12'h024;
+  localparam logic [11:0] ADDR_OPERATIONS = 12'h028;
+  localparam logic [11:0] ADDR_CYCLES = 12'h02C;
   localparam logic [31:0] ID_VALUE = 32'h4C53_5101;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -334,6 +336,133 @@
     base_reads = u_l2.reads_accepted;
   endfunction
 
+  // OPERATIONS and CYCLES as the interface gives them
+  // Edge e is the clk edge at which cycle reads e; every axi_clk edge is one of them. The bench counts
+  // the request transfers itself: transfers_through[e] holds those accepted at edges 0 to e.
+  longint transfers_through [$];
+  longint transfers_total = 0;
+  int     edges_taking [PORTS + 1] = '{default: 0};
+  int     edges_refusing = 0;
+  longint core_fall_edges [$];
+  longint core_rise_edges [$];
+  bit     rst_n_before = 1;
+
+  always @(posedge clk) begin
+    int taken;
+    bit refused;
+    taken = 0;
+    refused = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
+        taken++;
+      end
+      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b0 && rst_n && edges_after_core_reset > 4) begin
+        refused = 1;
+      end
+    end
+    if (longint'(transfers_through.size()) != cycle) begin
+      fail($sformatf("bench: transfer count kept for %0d edges at edge %0d", transfers_through.size(), cycle));
+    end
+    transfers_total += taken;
+    transfers_through.push_back(transfers_total);
+    edges_taking[taken]++;
+    edges_refusing += refused;
+    if (!rst_n && rst_n_before) begin
+      core_fall_edges.push_back(cycle);
+    end
+    if (rst_n && !rst_n_before) begin
+      core_rise_edges.push_back(cycle);
+    end
+    rst_n_before = rst_n;
+  end
+
+  function automatic longint transfers_at(longint e);
+    return transfers_through[e] - ((e > 0) ? transfers_through[e - 1] : 0);
+  endfunction
+
+  // the AXI transfers that the counters depend on, at the edge of the slave that accepts them
+  longint clear_edges [$];
+  longint last_read_edge = -1;
+  longint last_clear_edge = -1;
+
+  always @(posedge axi_clk) begin
+    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      last_read_edge = cycle;
+    end
+    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1
+        && s_axi_awaddr[11:2] == ADDR_CMD[11:2] && s_axi_wdata[1]) begin
+      clear_edges.push_back(cycle);
+      last_clear_edge = cycle;
+    end
+  end
+
+  function automatic longint latest_edge(const ref longint edges [$], input longint r);
+    longint found;
+    found = -1;
+    foreach (edges[i]) begin
+      if (edges[i] <= r) begin
+        found = edges[i];
+      end
+    end
+    return found;
+  endfunction
+
+  // 0 with the core domain out of reset at edge r, 1 while a core reset holds, and 2 up to the edge
+  // at which it takes hold, edge 3 after rst_n fell, where a read may still give the count before it
+  function automatic int core_reset_state(longint r);
+    longint fall;
+    fall = latest_edge(core_fall_edges, r);
+    if (fall <= latest_edge(core_rise_edges, r)) begin
+      return 0;
+    end
+    return (r - fall < 3) ? 2 : 1;
+  endfunction
+
+  // The first edge that CYCLES counts for a read accepted at edge r: edge 3 after rst_n rose, or
+  // edge A+2 after the latest clear accepted at edge A that acted before r. A clear acts at edge A+1
+  // when the core domain is out of reset at A, that is from edge 3 after rst_n rose.
+  function automatic longint count_start(longint r);
+    longint rise;
+    longint start;
+    rise = latest_edge(core_rise_edges, r);
+    start = rise + 2;
+    foreach (clear_edges[i]) begin
+      if (clear_edges[i] + 1 <= r && clear_edges[i] >= rise + 2 && latest_edge(core_fall_edges, clear_edges[i]) < rise) begin
+        start = clear_edges[i] + 2;
+      end
+    end
+    return start;
+  endfunction
+
+  // A read accepted at edge r returns in CYCLES the edges from the start up to r-1, and in OPERATIONS
+  // the transfers of the window two edges earlier, from start-2 up to r-3, both taken modulo 2^32.
+  function automatic logic [31:0] counter_model(logic [11:0] address, longint r, longint start);
+    if (r - 1 < start) begin
+      return 32'd0;
+    end
+    if (address[11:2] == ADDR_CYCLES[11:2]) begin
+      return 32'(r - start);
+    end
+    return 32'(transfers_through[r - 3] - transfers_through[start - 3]);
+  endfunction
+
+  function automatic void check_counter_read(logic [11:0] address, longint r, logic [31:0] data, string what);
+    int          state;
+    logic [31:0] expected;
+    state = core_reset_state(r);
+    expected = (state == 1) ? 32'd0 : counter_model(address, r, count_start(r));
+    if (data != expected && !(state == 2 && data == 0)) begin
+      fail($sformatf("%s: %s read at edge %0d gave %0d, expected %0d (counting from edge %0d)", what,
+                     (address[11:2] == ADDR_CYCLES[11:2]) ? "CYCLES" : "OPERATIONS", r, data, expected,
+                     (state == 1) ? -1 : count_start(r)));
+    end
+  endfunction
+
+  // differences of two counter values, modulo 2^32 as the counters wrap
+  function automatic logic [31:0] counter_delta(logic [31:0] later, logic [31:0] earlier);
+    return later - earlier;
+  endfunction
+
   // program building
   tb_random random;
   int       block_count = 0;
@@ -495,12 +624,20 @@
     u_array.predictor_cleared();
   endtask
 
+  task automatic expect_counter(logic [11:0] address, string what);
+    logic [31:0] data;
+    read_register(address, data);
+    check_counter_read(address, last_read_edge, data, what);
+  endtask
+
   task automatic check_counters(string when);
     expect_register(ADDR_COMMITS, 32'(u_array.committed_events - base_commits), {when, ", COMMITS"});
     expect_register(ADDR_VIOLATIONS, 32'(u_array.violation_events - base_violations), {when, ", VIOLATIONS"});
     expect_register(ADDR_OVERFLOWS, 32'(u_array.overflow_events - base_overflows), {when, ", OVERFLOWS"});
     expect_register(ADDR_FLUSHES, 32'(u_array.flushes_accepted - base_flushes), {when, ", FLUSHES"});
     expect_register(ADDR_LOAD_MISSES, 32'(u_l2.reads_accepted - base_reads), {when, ", LOAD_MISSES"});
+    expect_counter(ADDR_OPERATIONS, {when, ", OPERATIONS"});
+    expect_counter(ADDR_CYCLES, {when, ", CYCLES"});
   endtask
 
   task automatic check_status(string when);
@@ -645,6 +782,68 @@
     end
   endtask
 
+  // OPERATIONS and then CYCLES, as software reads them at each end of an interval
+  task automatic read_rate_end(output logic [31:0] operations, output logic [31:0] cycles,
+                               output longint operations_edge, output longint cycles_edge, input string what);
+    read_register(ADDR_OPERATIONS, operations);
+    operations_edge = last_read_edge;
+    check_counter_read(ADDR_OPERATIONS, operations_edge, operations, what);
+    read_register(ADDR_CYCLES, cycles);
+    cycles_edge = last_read_edge;
+    check_counter_read(ADDR_CYCLES, cycles_edge, cycles, what);
+  endtask
+
+  // The rate of the counters over the window of the load throughput, read at edges R1 and R2 at its
+  // start and R3 and R4 at its end, against the bench's count of the transfers accepted at edges R1-2
+  // to R3-3, which are R3-R1 edges. The counters' cycle count is R4-R2, so the two rates may differ
+  // by as much as the operations over R3-R1 edges and over R4-R2 edges do.
+  task automatic counted_rate(logic [31:0] start_operations, logic [31:0] start_cycles, longint r1, longint r2,
+                              logic [31:0] end_operations, logic [31:0] end_cycles, longint r3, longint r4);
+    logic [31:0] operations;
+    logic [31:0] cycles;
+    longint      own_operations;
+    real         counted;
+    real         own;
+    real         tolerance;
+
+    // The differences are taken over 32-bit values, as software takes them across a wrap. A wrap
+    // takes 2^32 cycles, which no RTL run reaches, and no port presets a counter, so this bench does
+    // not see one: the wrap itself is checked at gate level, from a start value loaded through the
+    // scan chains. Here the arithmetic alone is checked across 2^32.
+    if (counter_delta(32'h0000_0105, 32'hFFFF_FF05) != 32'h0000_0200 || counter_delta(32'h8000_0000, 32'h7FFF_FFFF) != 32'd1) begin
+      fail("bench: counter differences are not taken modulo 2^32");
+    end
+    operations = counter_delta(end_operations, start_operations);
+    cycles = counter_delta(end_cycles, start_cycles);
+    own_operations = transfers_through[r3 - 3] - transfers_through[r1 - 3];
+    $display("counted rate: OPERATIONS read at edges %0d and %0d, CYCLES at %0d and %0d: %0d operations in %0d cycles",
+             r1, r3, r2, r4, operations, cycles);
+    if (operations != 32'(own_operations)) begin
+      fail($sformatf("OPERATIONS grew by %0d between the reads at edges %0d and %0d, and the bench counted %0d transfers at edges %0d to %0d",
+                     operations, r1, r3, own_operations, r1 - 2, r3 - 3));
+    end
+    if (cycles != 32'(r4 - r2)) begin
+      fail($sformatf("CYCLES grew by %0d between the reads at edges %0d and %0d, %0d edges apart", cycles, r2, r4, r4 - r2));
+    end
+    if (cycles == 0 || r3 == r1) begin
+      fail("no cycles between the reads of the counters");
+      return;
+    end
+    counted = real'(operations) / real'(cycles);
+    own = real'(own_operations) / real'(r3 - r1);
+    tolerance = real'(own_operations) / real'(r4 - r2) - own;
+    tolerance = (tolerance < 0) ? -tolerance : tolerance;
+    $display("FIGURE counted_throughput %0.3f", counted);
+    $display("counted rate %0.4f, the bench's own %0.4f over %0d edges, cycle counts %0d apart", counted, own, r3 - r1,
+             (r4 - r2) - (r3 - r1));
+    if (counted - own > tolerance + 1e-9 || own - counted > tolerance + 1e-9) begin
+      fail($sformatf("counted throughput %0.4f differs from the bench's own %0.4f by more than %0.4f", counted, own, tolerance));
+    end
+    if (counted < 2.4) begin
+      fail($sformatf("counted throughput %0.3f is below 2.4 operations a cycle", counted));
+    end
+  endtask
+
   // sustained random cache-hit loads on all ports and slices
   task automatic test_workload();
     logic [31:0] lines [$];
@@ -654,6 +853,14 @@
     int          loads;
     int          measured_loads;
     real         throughput;
+    logic [31:0] start_operations;
+    logic [31:0] start_cycles;
+    logic [31:0] end_operations;
+    logic [31:0] end_cycles;
+    longint      r1;
+    longint      r2;
+    longint      r3;
+    longint      r4;
     for (int k = 0; k < 4; k++) begin
       for (int s = 0; s < 16; s++) begin
         lines.push_back(line_address(k, s, 5));
@@ -662,9 +869,10 @@
     warm_lines(lines);
     clear_counters();
 
+    // 520 blocks, so that OPERATIONS passes 2^14 before the run ends
     u_array.max_in_flight = 4;
     measured_loads = 0;
-    for (int b = 0; b < 360; b++) begin
+    for (int b = 0; b < 520; b++) begin
       tb_block block;
       int      ports [$];
       block = new_block("workload");
@@ -696,7 +904,10 @@
     start_loads = u_array.loads_accepted;
     start_cycle = cycle;
     start_ns = $realtime;
-    tick(3000);
+    fork
+      tick(3000);
+      read_rate_end(start_operations, start_cycles, r1, r2, "workload, start of the window");
+    join
     if (u_array.backlog.size() == 0) begin
       fail("the workload ran out of blocks inside its measured window");
     end
@@ -708,6 +919,11 @@
     if (throughput < 2.4) begin
       fail($sformatf("load throughput %0.3f is below 2.4 loads a cycle", throughput));
     end
+    read_rate_end(end_operations, end_cycles, r3, r4, "workload, end of the window");
+    if (u_array.backlog.size() == 0) begin
+      fail("the workload ran out of blocks before the counters were read at the end of its window");
+    end
+    counted_rate(start_operations, start_cycles, r1, r2, end_operations, end_cycles, r3, r4);
     wait_idle(40000, "workload");
     expect_register(ADDR_LOAD_HITS, 32'(measured_loads), "workload, LOAD_HITS after the warm-up");
     check_counters("workload");
@@ -1265,6 +1481,47 @@
     check_counters("misses");
   endtask
 
+  // a read of OPERATIONS or CYCLES while the core reset holds, which gives 0
+  task automatic counter_in_core_reset(logic [11:0] address);
+    logic [31:0] data;
+    read_register(address, data);
+    if (core_reset_state(last_read_edge) != 1) begin
+      fail("bench: a counter read meant for the core reset was accepted outside it");
+    end
+    if (data != 0) begin
+      fail($sformatf("%s read %0d during the core reset", (address == ADDR_CYCLES) ? "CYCLES" : "OPERATIONS", data));
+    end
+  endtask
+
+  // Reads back to back across the end of the core reset. From then on CYCLES counts from edge 3
+  // after rst_n rose, and OPERATIONS the transfers from the first one on, the probes that the array
+  // offers for a slot not in flight, which are accepted in the first cycle of ready.
+  task automatic counters_across_core_reset_end();
+    logic [31:0] data;
+    longint      rise;
+    longint      first_transfer;
+    if (rst_n) begin
+      fail("bench: the core reset ended before the counters were read across its end");
+    end
+    while (!rst_n || cycle < core_rise_edges[$] + 40) begin
+      for (int i = 0; i < 2; i++) begin
+        logic [11:0] address;
+        address = (i == 0) ? ADDR_OPERATIONS : ADDR_CYCLES;
+        read_register(address, data);
+        check_counter_read(address, last_read_edge, data, "across the end of the core reset");
+      end
+    end
+    rise = core_rise_edges[$];
+    first_transfer = rise;
+    while (transfers_at(first_transfer) == 0 && first_transfer < cycle - 1) begin
+      first_transfer++;
+    end
+    if (transfers_at(first_transfer) != PORTS) begin
+      fail($sformatf("bench: %0d transfers, not the %0d probes, were the first after the core reset, at edge %0d",
+                     transfers_at(first_transfer), PORTS, first_transfer - rise + 1));
+    end
+  endtask
+
   // each reset alone in mid-traffic
   task automatic test_resets();
     logic [31:0] data;
@@ -1304,17 +1561,25 @@
       run(random_block("before core reset"));
     end
     wait_reads_open(2, 4);
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS before the core reset");
+    expect_counter(ADDR_CYCLES, "CYCLES before the core reset");
     u_array.probe_after_reset = 1;
     fork
-      core_reset(48);
+      core_reset(80);
       begin
         tick(7);
+        counter_in_core_reset(ADDR_OPERATIONS);
+        counter_in_core_reset(ADDR_CYCLES);
         expect_register(ADDR_STATUS, 32'd0, "during the core reset");
         expect_register(ADDR_COMMITS, 32'd0, "during the core reset");
         expect_register(ADDR_LOAD_MISSES, 32'd0, "during the core reset");
         expect_register(ADDR_ID, ID_VALUE, "during the core reset");
         expect_register(ADDR_CTRL, 32'h1, "during the core reset");
         write_register(ADDR_CMD, 32'h3, OKAY);
+        if (core_reset_state(last_clear_edge) != 1) begin
+          fail("bench: the CMD write meant for the core reset was accepted outside it");
+        end
+        counters_across_core_reset_end();
       end
       begin
         // another agent rewrites the resident lines while the core reset holds
@@ -1427,6 +1692,121 @@
     wait_idle(40000, "traffic across the AXI resets");
     check_counters("after the AXI resets");
     check_status("after the AXI resets");
+    counters_across_axi_resets();
+    clears_at_core_reset_end();
+  endtask
+
+  // clears accepted at edges 1 and 2 after rst_n rose have no effect, and those at edges 3 and 4 act
+  task automatic clears_at_core_reset_end();
+    bit seen [int];
+    for (int k = 0; k < 8; k++) begin
+      clear_at_core_reset_end(2 * (k / 2) - 1, k % 2, seen);
+    end
+    for (int e = 1; e <= 4; e++) begin
+      if (!seen.exists(e)) begin
+        fail($sformatf("bench: no counter clear was accepted at edge %0d after rst_n rose", e));
+      end
+    end
+    begin
+      string edges;
+      edges = "";
+      for (int e = -8; e <= 8; e++) begin
+        if (seen.exists(e)) begin
+          edges = {edges, $sformatf(" %0d", e)};
+        end
+      end
+      $display("counter clears accepted at edges%s after rst_n rose", edges);
+    end
+    check_counters("after the clears at the end of core resets");
+  endtask
+
+  // A counter clear accepted at edge A acts when the core domain is out of reset at A, from edge 3
+  // after rst_n rose on, and one accepted during the core reset has no effect. A short core reset
+  // of the idle design, with a clear accepted near edge 1+offset after rst_n rose; shift moves the
+  // reset by one clk edge against axi_clk.
+  task automatic clear_at_core_reset_end(int offset, bit shift, ref bit seen [int]);
+    longint fall;
+    longint rise;
+    longint clear_edge;
+    int     edge_number;
+    clear_edge = last_clear_edge;
+    @(posedge axi_clk);
+    if (shift) begin
+      @(posedge clk);
+    end
+    fork
+      core_reset(12);
+      begin
+        while (rst_n) begin
+          tick(1);
+        end
+        tick(1);
+        fall = core_fall_edges[$];
+        while (cycle < fall + 5 + offset) begin
+          tick(1);
+        end
+        write_register(ADDR_CMD, 32'h2, OKAY);
+      end
+    join
+    tick(4);
+    rise = core_rise_edges[$];
+    edge_number = int'(last_clear_edge - rise) + 1;
+    if (last_clear_edge == clear_edge || rise < fall) begin
+      fail("bench: the clear at the end of the core reset was not accepted");
+    end
+    seen[edge_number] = 1;
+    expect_counter(ADDR_CYCLES, $sformatf("CYCLES after a clear at edge %0d after rst_n rose", edge_number));
+    expect_counter(ADDR_OPERATIONS, $sformatf("OPERATIONS after a clear at edge %0d after rst_n rose", edge_number));
+  endtask
+
+  // The core keeps counting through an AXI reset alone. The first read, offered while the reset
+  // holds and accepted in the first cycle of s_axi_arready, gives the exact counts, and a clear
+  // accepted before the reset takes hold acts once.
+  task automatic counters_across_axi_resets();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          accept_after;
+    int          loads_before;
+    longint      clear_edge;
+    for (int b = 0; b < 40; b++) begin
+      run(random_block("counters across AXI resets"));
+    end
+    loads_before = u_array.loads_accepted;
+    while (u_array.loads_accepted < loads_before + 16) begin
+      tick(1);
+    end
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS before the AXI reset");
+    expect_counter(ADDR_CYCLES, "CYCLES before the AXI reset");
+    for (int i = 0; i < 2; i++) begin
+      logic [11:0] address;
+      address = (i == 0) ? ADDR_OPERATIONS : ADDR_CYCLES;
+      fork
+        axi_reset(4 + i);
+        u_axi.read_at_release(address, data, response, accept_after);
+      join
+      if (accept_after > 4 || response != OKAY) begin
+        fail($sformatf("first counter read after the AXI reset accepted at edge %0d with response %0d", accept_after, response));
+      end
+      check_counter_read(address, last_read_edge, data, "first read after the AXI reset");
+    end
+
+    // a clear with its response waiting when the AXI reset comes
+    clear_edge = last_clear_edge;
+    u_axi.accept_and_hold(ADDR_OPERATIONS, ADDR_CMD, 32'h2, 4'hF);
+    if (last_clear_edge == clear_edge) begin
+      fail("bench: the clear before the AXI reset was not accepted");
+    end
+    axi_reset(4);
+    if (s_axi_bvalid || s_axi_rvalid) begin
+      fail("a waiting AXI response survived the AXI reset");
+    end
+    expect_counter(ADDR_CYCLES, "CYCLES after a clear and an AXI reset");
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after a clear and an AXI reset");
+    wait_idle(40000, "traffic across the counter reads at AXI resets");
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after the traffic across the AXI resets");
+    expect_counter(ADDR_CYCLES, "CYCLES after the traffic across the AXI resets");
+    clear_counters();
+    check_counters("after the counter reads at AXI resets");
   endtask
 
   // registers
@@ -1439,7 +1819,7 @@
     logic [11:0] unlisted [5];
     tb_block     block;
 
-    unlisted = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
+    unlisted = '{12'h030, 12'h03C, 12'h100, 12'h800, 12'hFFC};
     expect_register(ADDR_ID, ID_VALUE, "ID");
     expect_register(ADDR_CTRL, 32'h3, "CTRL reset value");
     expect_register(ADDR_CMD, 32'h0, "CMD");
@@ -1447,6 +1827,8 @@
     for (int a = 4; a < 10; a++) begin
       expect_register(12'(4 * a), 32'h0, "counter after reset");
     end
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after reset");
+    expect_counter(ADDR_CYCLES, "CYCLES after reset");
 
     // CTRL bytes and unlisted bits
     set_control(32'h0);
@@ -1466,8 +1848,16 @@
     write_register(ADDR_STATUS, 32'hFFFF_FFFF, OKAY);
     write_register(ADDR_COMMITS, 32'h55, OKAY);
     write_register(ADDR_LOAD_HITS, 32'h55, OKAY);
+    write_register(ADDR_OPERATIONS, 32'hFFFF_FFFF, OKAY);
+    write_register(ADDR_CYCLES, 32'h0, OKAY);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_COMMITS, 32'h0, "COMMITS after a write");
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after a write");
+    expect_counter(ADDR_CYCLES, "CYCLES after a write");
+
+    // address bits [1:0] are ignored
+    expect_counter(ADDR_OPERATIONS | 12'h3, "OPERATIONS read at 02B");
+    expect_counter(ADDR_CYCLES | 12'h2, "CYCLES read at 02E");
     foreach (unlisted[i]) begin
       logic [11:0] address;
       address = unlisted[i];
@@ -1507,6 +1897,8 @@
     for (int a = 4; a < 10; a++) begin
       expect_register(12'(4 * a), 32'h0, "counter after a clear");
     end
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after a clear");
+    expect_counter(ADDR_CYCLES, "CYCLES after a clear");
     block = new_block("hits");
     for (int i = 0; i < 24; i++) begin
       block.add(load(lines[i % 8] + 32'(8 * (i % 8)), 8'hFF, 10'(i), i % 4));
@@ -1542,6 +1934,88 @@
     tick(4);
     counter_baseline();
     check_counters("after a clear written with a read");
+    counter_clears_in_traffic(lines);
+  endtask
+
+  // loads that hit on every port, eight to each slice, over lines that the bank holds
+  function automatic tb_block hit_block(logic [31:0] lines [$], string name);
+    tb_block     block;
+    logic [31:0] slice_lines [4][$];
+    foreach (lines[i]) begin
+      slice_lines[slice_of(lines[i])].push_back(lines[i]);
+    end
+    block = new_block(name);
+    for (int i = 0; i < BLOCK_OPS; i++) begin
+      logic [31:0] line;
+      line = slice_lines[i % 4][random.below(slice_lines[i % 4].size())];
+      block.add(load(line + 32'(8 * random.below(8)), 8'hFF, 10'(random.below(1024)), random.below(PORTS)));
+    end
+    block.shuffle(random);
+    return block;
+  endfunction
+
+  // Counter clears accepted with a read of OPERATIONS or CYCLES at one edge A, while loads are
+  // accepted on the ports at the edges around it. The read returns the count before the clear,
+  // and later reads count the operations from edge A on and the edges from A+2 on.
+  task automatic counter_clears_in_traffic(logic [31:0] lines [$]);
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [1:0]  write_response;
+    bit          same_edge;
+    int          loads_before;
+    int          taking_before [PORTS + 1];
+    int          refusing_before;
+    int          in_traffic;
+    longint      clear_edge;
+
+    taking_before = edges_taking;
+    refusing_before = edges_refusing;
+    u_array.max_in_flight = 4;
+    for (int b = 0; b < 24; b++) begin
+      run(hit_block(lines, "traffic across counter clears"));
+    end
+    loads_before = u_array.loads_accepted;
+    while (u_array.loads_accepted < loads_before + 40) begin
+      tick(1);
+    end
+    in_traffic = 0;
+    for (int c = 0; c < 8; c++) begin
+      logic [11:0] address;
+      address = (c % 2 == 0) ? ADDR_OPERATIONS : ADDR_CYCLES;
+      tick(c % 3);
+      u_axi.read_and_write(address, ADDR_CMD, 32'h2, 4'hF, data, response, write_response, same_edge);
+      clear_edge = last_clear_edge;
+      if (!same_edge || clear_edge != last_read_edge) begin
+        fail("a counter read and a clear were not accepted at one edge");
+      end
+      if (response != OKAY || write_response != OKAY) begin
+        fail($sformatf("a counter read with a clear answered %0d, the clear %0d", response, write_response));
+      end
+      check_counter_read(address, last_read_edge, data, "read accepted with a clear in traffic");
+      expect_counter(ADDR_OPERATIONS, "OPERATIONS after a clear in traffic");
+      expect_counter(ADDR_CYCLES, "CYCLES after a clear in traffic");
+      if (transfers_at(clear_edge - 1) > 0 && transfers_at(clear_edge) > 0 && transfers_at(clear_edge + 1) > 0) begin
+        in_traffic++;
+      end
+    end
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after the clears in traffic");
+    expect_counter(ADDR_CYCLES, "CYCLES after the clears in traffic");
+    if (in_traffic < 4) begin
+      fail($sformatf("bench: only %0d of 8 counter clears had transfers at the edges before, at and after them", in_traffic));
+    end
+    for (int n = 1; n <= PORTS; n++) begin
+      if (edges_taking[n] == taking_before[n]) begin
+        fail($sformatf("bench: no edge accepted %0d transfers in the traffic across the counter clears", n));
+      end
+    end
+    if (edges_refusing == refusing_before) begin
+      fail("bench: no request was held back by a low ready in the traffic across the counter clears");
+    end
+    wait_idle(20000, "traffic across counter clears");
+    u_array.max_in_flight = SLOTS;
+    expect_counter(ADDR_OPERATIONS, "OPERATIONS after the traffic across counter clears");
+    clear_counters();
+    check_counters("after the traffic across counter clears");
   endtask
 
   // directed cases of the design review
