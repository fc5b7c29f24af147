--- a/tb/achillea_lin_bench.sv
+++ b/tb/achillea_lin_bench.sv
@@ -19,11 +19,15 @@
   localparam logic [15:0] ADDRESS_STICKY = 16'h0005;
   localparam logic [15:0] ADDRESS_CLEAR = 16'h0006;
   localparam logic [15:0] ADDRESS_INTERVAL = 16'h0010;
+  localparam logic [15:0] ADDRESS_OVR_COUNT = 16'h0014;
+  localparam logic [31:0] BLOCK_ID = 32'h4c49_4e02;
+  localparam int FLAG_RING = 131072;
 
   localparam int SOURCE_BUSY = 0;
   localparam int SOURCE_RANDOM = 1;
   localparam int SOURCE_CONSTANT = 2;
   localparam int SOURCE_PATTERN = 3;
+  localparam int SOURCE_CLIPPING = 4;
 
   localparam int WORD_WRITE_HEADER = 1;
   localparam int WORD_WRITE_DATA = 2;
@@ -205,6 +209,22 @@
   logic [31:0] solver_model;
   longint reset_end_edge;
 
+  // Overrange counters and their STICKY bits, from the flags at the port
+  typedef struct packed {
+    int request;
+    longint sample;
+    logic [15:0] address;
+  } counter_read_t;
+
+  bit counter_run;
+  logic [15:0] overrange_count [4];
+  logic [3:0] counter_clears [longint];
+  counter_read_t counter_reads [$];
+  int flag_total [4];
+  int flag_sum [4][FLAG_RING];
+  longint flag_last;
+  longint count_origin [4];
+
   // Statistics run
   int rotation [4];
   logic [63:0] lane_fields [4][256];
@@ -454,6 +474,7 @@
       SOURCE_CONSTANT: return source_constant[k];
       SOURCE_PATTERN: return pattern_code(k);
       SOURCE_RANDOM: return 18'(random64());
+      SOURCE_CLIPPING: return random_range(0, 1) == 1 ? clipping_code() : inside_code();
       default: return adc_code(k, frame);
     endcase
   endfunction
@@ -703,6 +724,7 @@
     longint reference_frame;
     bit have_reference;
 
+    count_overrange(n, overrange);
     if (n < first_reset_edge)
       return;
 
@@ -771,6 +793,71 @@
     end
   endfunction
 
+  // Overrange counters
+
+  function bit is_counter(logic [15:0] address);
+    return address >= ADDRESS_OVR_COUNT && address < ADDRESS_OVR_COUNT + 4;
+  endfunction
+
+  // The flags of cycle n are counted at the edge that ends it, and a STICKY
+  // clear acts in the cycle after its data word is taken.
+  function void count_overrange(longint n, logic [3:0] flags);
+    logic [3:0] clear;
+    clear = 0;
+    if (counter_clears.exists(n)) begin
+      clear = counter_clears[n];
+      counter_clears.delete(n);
+    end
+    for (int k = 0; k < 4; k++) begin
+      flag_sum[k][int'(n % FLAG_RING)] = flag_total[k];
+      flag_total[k] = flag_total[k] + int'(flags[k]);
+      if (n + 1 >= zero_word_first && n + 1 <= zero_word_last)
+        overrange_count[k] = 0;
+      else if (clear[k])
+        overrange_count[k] = {15'd0, flags[k]};
+      else if (flags[k] && overrange_count[k] != 16'hffff)
+        overrange_count[k] = overrange_count[k] + 16'd1;
+    end
+    flag_last = n;
+
+    for (int i = counter_reads.size() - 1; i >= 0; i--)
+      if (counter_reads[i].sample == n + 1) begin
+        expect_counter_read(counter_reads[i].request, counter_reads[i].address);
+        counter_reads.delete(i);
+      end
+  endfunction
+
+  // A read samples the counters in the second cycle after its header is
+  // taken. The other STICKY bits are left to the runs' own checks.
+  function void expect_counter_read(int id, logic [15:0] address);
+    logic [31:0] bits;
+    if (is_counter(address)) begin
+      response_expect[id] = {16'd0, overrange_count[int'(address - ADDRESS_OVR_COUNT)]};
+      response_mask[id] = 32'hffff_ffff;
+      return;
+    end
+    bits = 0;
+    for (int k = 0; k < 4; k++)
+      bits[12 + k] = overrange_count[k] != 0;
+    if (!response_mask.exists(id)) begin
+      response_expect[id] = 0;
+      response_mask[id] = 0;
+    end
+    response_expect[id] = (response_expect[id] & ~32'h0000_f000) | bits;
+    response_mask[id] = response_mask[id] | 32'h0000_f000;
+  endfunction
+
+  // Cycles from first to last with lane k's flag high at the port
+  function int flags_between(int k, longint first, longint last);
+    if (last < first)
+      return 0;
+    if (last + 1 > flag_last || flag_last - first >= FLAG_RING) begin
+      fail($sformatf("flags of lane %0d from cycle %0d to %0d are not on record", k, first, last));
+      return 0;
+    end
+    return flag_sum[k][int'((last + 1) % FLAG_RING)] - flag_sum[k][int'(first % FLAG_RING)];
+  endfunction
+
   // Register model
 
   function logic [15:0] w1_address(int lane, int k);
@@ -792,6 +879,9 @@
       ADDRESS_CONTROL: control_model = data[4:0];
       ADDRESS_FRAME: frame_pending = data[3:0];
       ADDRESS_SOLVER: solver_model = data & 32'h0000_777f;
+      ADDRESS_STICKY:
+        if (data[15:12] != 0)
+          counter_clears[taken_at] = data[15:12];
       default:
         if (address >= 16'h0100 && address < 16'h0180) begin
           lane = (int'(address) - 256) / 32;
@@ -817,7 +907,7 @@
     value = 0;
     mask = 32'hffff_ffff;
     if (address == ADDRESS_ID)
-      value = 32'h4c49_4e01;
+      value = BLOCK_ID;
     else if (address == ADDRESS_CONTROL)
       value = {27'd0, control_model};
     else if (address == ADDRESS_FRAME)
@@ -825,7 +915,7 @@
     else if (address == ADDRESS_SOLVER)
       value = solver_model;
     else if (address == ADDRESS_STATUS || address == ADDRESS_STICKY || address == ADDRESS_CLEAR
-             || (address >= ADDRESS_INTERVAL && address < ADDRESS_INTERVAL + 4))
+             || (address >= ADDRESS_INTERVAL && address < ADDRESS_INTERVAL + 4) || is_counter(address))
       mask = 0;
     else if (address >= 16'h0100 && address < 16'h0180) begin
       lane = (int'(address) - 256) / 32;
@@ -852,7 +942,8 @@
     return id;
   endfunction
 
-  function int post_read(logic [15:0] address, bit check, logic [31:0] value, logic [31:0] mask);
+  function int post_read(logic [15:0] address, bit check, logic [31:0] value, logic [31:0] mask,
+                         longint earliest = 0);
     int id;
     id = next_request;
     next_request = next_request + 1;
@@ -861,7 +952,7 @@
       response_expect[id] = value;
       response_mask[id] = mask;
     end
-    request_queue.push_back('{{4'h2, 12'h000, address}, id, WORD_READ, 0});
+    request_queue.push_back('{{4'h2, 12'h000, address}, id, WORD_READ, earliest});
     return id;
   endfunction
 
@@ -963,6 +1054,9 @@
           response_expect[item.request] = value;
           response_mask[item.request] = mask;
         end
+        if (item.kind == WORD_READ
+            && (is_counter(request_address[item.request]) || request_address[item.request] == ADDRESS_STICKY))
+          counter_reads.push_back('{item.request, taken_at + 1, request_address[item.request]});
         request_started[item.request] = 1'b1;
         request_taken_edge[item.request] = taken_at;
         response_queue.push_back('{item.request, item.kind, request_address[item.request],
@@ -1177,11 +1271,14 @@
       "workload": watchdog_cycles = 25000;
       "solver": watchdog_cycles = 70000;
       "sweeps": watchdog_cycles = 60000;
-      "freeze": watchdog_cycles = 45000;
+      "freeze": watchdog_cycles = 95000;
       "statistics": watchdog_cycles = 30000;
       "phase": watchdog_cycles = longint'(draws) * 400 + 4000;
       default: watchdog_cycles = 20000;
     endcase
+    counter_run = $test$plusargs("overrange_counters");
+    if (counter_run)
+      watchdog_cycles = watchdog_cycles + 90000;
   endfunction
 
   // rst_n changes between edges n and n + 1 and leaves the synchronizer at
@@ -2467,6 +2564,99 @@
     expect_equal("STATUS sweep after the first boundary following a freeze", status[14], 0);
     for (int k = 0; k < 4; k++)
       verify_coefficients(k, "no commit around freezes");
+
+    cancelled_commits(second);
+  endtask
+
+  // Cancelled commits with a CLEAR or a freeze in the same sweep
+
+  // The sweep of lane k, due at edge b, is hit a thousand cycles after it is
+  // seen under way: by a write to its K3 and, ten cycles later, a CLEAR of
+  // the lane or a one-cycle freeze, or by the two in the other order. After a
+  // freeze, restart gives the edge at which the interval timer runs again.
+  task hit_sweep(int k, longint b, bit write_first, bit freeze, string what, output longint restart);
+    logic [31:0] status;
+    logic [15:0] cubic;
+    longint start, write_edge, stop_edge;
+    int write_id, clear_id;
+
+    wait_edge(b - 48);
+    wait_sweep_of(k);
+    start = core_edges;
+    note(what);
+    write_edge = start + (write_first ? 1000 : 1010);
+    stop_edge = start + (write_first ? 1010 : 1000);
+    cubic = latest_coefficients(k).k3 + 16'h0010;
+
+    // Requests are posted in the order they are to be taken
+    if (write_first)
+      write_id = post_write(k3_address(k), {{16{cubic[15]}}, cubic}, write_edge);
+    if (!freeze)
+      clear_id = post_write(ADDRESS_CLEAR, 32'h0000_0001 << k, stop_edge);
+    if (!write_first)
+      write_id = post_write(k3_address(k), {{16{cubic[15]}}, cubic}, write_edge);
+    if (freeze) begin
+      wait_edge(stop_edge - 1);
+      freeze_level = 1'b1;
+      next_cycle();
+      freeze_level = 1'b0;
+      restart = core_edges + 1;
+    end else begin
+      wait_taken(clear_id);
+      if (request_taken_edge[clear_id] != stop_edge)
+        fail($sformatf("CLEAR taken at edge %0d, planned for %0d", request_taken_edge[clear_id], stop_edge));
+    end
+    wait_taken(write_id);
+    if (request_taken_edge[write_id] != write_edge)
+      fail($sformatf("K3 write taken at edge %0d, planned for %0d", request_taken_edge[write_id], write_edge));
+
+    wait_edge(start + SWEEP_CYCLES - 40);
+    do
+      read_status(status);
+    while (status[14] && core_edges < start + SWEEP_CYCLES + 60);
+    if (status[14])
+      fail($sformatf("sweep of lane %0d still under way %0d cycles after it was seen", k, core_edges - start));
+    verify_coefficients(k, what);
+  endtask
+
+  // A STICKY write without the lane's bit leaves it set, and one with it
+  // clears it.
+  task clear_cancelled(int k, string what);
+    logic [31:0] lane_bit;
+    lane_bit = 32'h0002_0000 << k;
+    host_write(ADDRESS_STICKY, ~lane_bit);
+    check_sticky(32'h001e_0000, lane_bit, {what, ", after a STICKY write without its bit"});
+    host_write(ADDRESS_STICKY, lane_bit);
+    check_sticky(32'h001e_0000, 0, {what, ", after its STICKY bit was written"});
+  endtask
+
+  // From origin the timer runs free, and lanes 1 to 3 are swept at their
+  // second boundaries. Only a write ahead of the CLEAR or freeze finds a
+  // commit left to cancel. The bit set at the end of lane 1's sweep must
+  // hold through the CLEAR and the freeze of the next two sweeps.
+  task cancelled_commits(longint origin);
+    longint restart;
+    string what;
+
+    what = "K3 write then CLEAR during the sweep of lane 1";
+    hit_sweep(1, origin + (longint'(5) << interval_log2()), 1'b1, 1'b0, what, restart);
+    check_sticky(32'h001e_0000, 32'h0004_0000, what);
+
+    what = "CLEAR then K3 write during the sweep of lane 2";
+    hit_sweep(2, origin + (longint'(6) << interval_log2()), 1'b0, 1'b0, what, restart);
+    check_sticky(32'h001a_0000, 0, what);
+    check_sticky(32'h0004_0000, 32'h0004_0000, "commit of lane 1 cancelled, held through a CLEAR of lane 2");
+
+    what = "freeze then K3 write during the sweep of lane 3";
+    hit_sweep(3, origin + (longint'(7) << interval_log2()), 1'b0, 1'b1, what, restart);
+    check_sticky(32'h001a_0000, 0, what);
+    check_sticky(32'h0004_0000, 32'h0004_0000, "commit of lane 1 cancelled, held through a freeze");
+    clear_cancelled(1, "commit of lane 1 cancelled ahead of a CLEAR");
+
+    what = "K3 write then freeze during the sweep of lane 1";
+    hit_sweep(1, restart + (longint'(5) << interval_log2()), 1'b1, 1'b1, what, restart);
+    check_sticky(32'h001e_0000, 32'h0004_0000, what);
+    clear_cancelled(1, "commit of lane 1 cancelled ahead of a freeze");
   endtask
 
   task test_packet();
@@ -2512,7 +2702,7 @@
         fail($sformatf("INTERVAL of lane %0d changed to %04h by a write", k, value[15:0]));
     end
 
-    missing = '{16'h0007, 16'h000f, 16'h0014, 16'h00ff, 16'h0112, 16'h011f, 16'h0172, 16'h0180, 16'h1000, 16'hffff};
+    missing = '{16'h0007, 16'h000f, 16'h0018, 16'h00ff, 16'h0112, 16'h011f, 16'h0172, 16'h0180, 16'h1000, 16'hffff};
     foreach (missing[i]) begin
       void'(post_write(missing[i], 32'(random64()), 0));
       void'(post_read(missing[i], 1'b1, 0, 32'hffff_ffff));
@@ -2697,6 +2887,318 @@
     check_status(4'hf, 4'hf);
   endtask
 
+  // Overrange counter run
+
+  // With nominal coefficients the first code clips and the second does not.
+  function logic [17:0] clipping_code();
+    if (random_range(0, 1) == 1)
+      return {4'hf, 14'(random_range(12287, 16383))};
+    return {4'h0, 14'(random_range(0, 4094))};
+  endfunction
+
+  function logic [17:0] inside_code();
+    return {4'(random_range(4, 11)), 14'(random_range(4096, 12287))};
+  endfunction
+
+  // Lane k clips in the DDC word of cycle first + i when bit i of pattern is set
+  function void place_flags(int k, longint first, logic [63:0] pattern, int length);
+    for (int i = 0; i < length; i++)
+      add_constant_window(k, first + i, first + i, pattern[i] ? clipping_code() : inside_code());
+  endfunction
+
+  function int ones(logic [63:0] pattern, int first, int last);
+    int count;
+    count = 0;
+    for (int i = first; i <= last; i++)
+      count = count + int'(pattern[i]);
+    return count;
+  endfunction
+
+  // A header edge of zero means as soon as the stream takes it.
+  task read_counter(int k, longint taken, output logic [31:0] value, output longint taken_at);
+    int id;
+    id = post_read(16'(ADDRESS_OVR_COUNT + k), 1'b0, 0, 0, taken);
+    wait_response(id);
+    value = response_value.exists(id) ? response_value[id] : 32'd0;
+    taken_at = request_taken_edge.exists(id) ? request_taken_edge[id] : 0;
+    if (taken > 0 && taken_at != taken)
+      fail($sformatf("read of OVR_COUNT of lane %0d taken at edge %0d, planned for %0d", k, taken_at, taken));
+  endtask
+
+  // The value read counts the flags from the lane's last clear up to the
+  // cycle after the header's.
+  task check_counter(int k, longint taken, string what, output logic [31:0] value);
+    longint at;
+    int expected;
+    read_counter(k, taken, value, at);
+    expected = flags_between(k, count_origin[k], at);
+    if (expected > 65535)
+      expected = 65535;
+    expect_equal($sformatf("lane %0d OVR_COUNT %s", k, what), value, expected);
+  endtask
+
+  task check_counters(string what);
+    logic [31:0] value;
+    for (int k = 0; k < 4; k++)
+      check_counter(k, 0, what, value);
+  endtask
+
+  task check_sticky_counters(string what);
+    logic [31:0] value;
+    int id;
+    id = post_read(ADDRESS_STICKY, 1'b0, 0, 0);
+    wait_response(id);
+    value = response_value.exists(id) ? response_value[id] : 32'd0;
+    for (int k = 0; k < 4; k++)
+      expect_equal($sformatf("STICKY overrange bit of lane %0d %s", k, what), value[12 + k],
+                   flags_between(k, count_origin[k], request_taken_edge[id]) > 0);
+  endtask
+
+  task clear_counters(logic [3:0] lanes, longint taken);
+    int id;
+    id = post_write(ADDRESS_STICKY, {16'd0, lanes, 12'd0}, taken);
+    wait_taken(id);
+    if (taken > 0 && request_taken_edge[id] != taken)
+      fail($sformatf("STICKY write taken at edge %0d, planned for %0d", request_taken_edge[id], taken));
+    for (int k = 0; k < 4; k++)
+      if (lanes[k])
+        count_origin[k] = request_taken_edge[id];
+  endtask
+
+  function void check_clipping(int k, longint first, longint last, int expected, string what);
+    expect_equal($sformatf("lane %0d clipped cycles %s", k, what), flags_between(k, first, last), expected);
+  endfunction
+
+  task test_overrange();
+    logic [31:0] value, held, sticky;
+    logic [63:0] pattern;
+    longint first, clear_edge, read_edge, at;
+    int k, id, extra [4];
+    bit hits [4];
+
+    // Constant codes would otherwise be calibrated on.
+    host_write(ADDRESS_CONTROL, 32'h0000_0000);
+
+    note("overrange counters on random codes");
+    for (k = 0; k < 4; k++)
+      source_mode[k] = SOURCE_RANDOM;
+    clear_counters(4'hf, 0);
+    for (int i = 0; i < 32; i++) begin
+      out_backpressure_percent = i < 16 ? 0 : 50;
+      check_counter(random_range(0, 3), 0, "on random codes", value);
+      if (i % 8 == 7)
+        check_sticky_counters("on random codes");
+      cycles(random_range(0, 60));
+    end
+    out_backpressure_percent = 0;
+
+    note("writes to OVR_COUNT and to the other STICKY bits");
+    for (k = 0; k < 4; k++) begin
+      host_write(16'(ADDRESS_OVR_COUNT + k), 32'(random64()));
+      check_counter(k, 0, "after a write to it", value);
+    end
+    host_write(ADDRESS_STICKY, 32'hffff_0fff);
+    check_counters("after a STICKY write with bits 15:12 clear");
+
+    note("counting through a freeze");
+    next_cycle();
+    freeze_level = 1'b1;
+    cycles(20);
+    check_counters("during a freeze");
+    next_cycle();
+    freeze_level = 1'b0;
+    cycles(20);
+    check_counters("after a freeze");
+    for (k = 0; k < 4; k++)
+      if (flags_between(k, count_origin[k], flag_last - 1) == 0)
+        fail($sformatf("lane %0d never clipped on random codes", k));
+
+    // The sampling cycle and the one ahead of it clip, so a read one cycle
+    // early or late is off by one.
+    note("reads sampled in a cycle with the flag high");
+    for (k = 0; k < 4; k++) begin
+      source_mode[k] = SOURCE_CONSTANT;
+      source_constant[k] = inside_code();
+    end
+    foreach (order[i]) begin
+      k = order[i];
+      first = core_edges + 40;
+      clear_edge = first + 6;
+      read_edge = first + 28;
+      pattern = 64'h3f;
+      for (int j = 7; j < 28; j++)
+        pattern[j] = random_range(0, 1);
+      pattern[28] = 1'b1;
+      pattern[29] = 1'b1;
+      for (int j = 30; j < 36; j++)
+        pattern[j] = random_range(0, 1);
+      place_flags(k, first, pattern, 48);
+      clear_counters(4'b0001 << k, clear_edge);
+      read_counter(k, read_edge, value, at);
+      expect_equal($sformatf("lane %0d OVR_COUNT read as it counts", k), value, ones(pattern, 6, 28));
+      wait_edge(first + 56);
+      check_clipping(k, first, first + 47, ones(pattern, 0, 47), "placed for the read");
+      read_counter(k, 0, value, at);
+      expect_equal($sformatf("lane %0d OVR_COUNT after the read", k), value, ones(pattern, 6, 47));
+    end
+    check_counters("after the reads");
+
+    // Each lane clips up to the clear, and in the clear's cycle in one of the
+    // two rounds.
+    note("STICKY clears in cycles with and without the flag");
+    for (int round = 0; round < 2; round++) begin
+      first = core_edges + 40;
+      clear_edge = first + 16;
+      for (k = 0; k < 4; k++) begin
+        hits[k] = round == 0 ? random_range(0, 1) : !hits[k];
+        extra[k] = round == 1 && hits[k] ? random_range(1, 4) : 0;
+        pattern = 64'hffff;
+        pattern[16] = hits[k];
+        for (int j = 0; j < extra[k]; j++)
+          pattern[17 + j] = 1'b1;
+        place_flags(k, first, pattern, 32);
+      end
+      clear_counters(4'hf, clear_edge);
+      wait_edge(first + 40);
+      for (k = 0; k < 4; k++) begin
+        read_counter(k, 0, value, at);
+        check_clipping(k, first, first + 31, 16 + int'(hits[k]) + extra[k], "around the clear");
+        expect_equal($sformatf("lane %0d OVR_COUNT after a clear %s the flag", k, hits[k] ? "with" : "without"),
+                     value, int'(hits[k]) + extra[k]);
+      end
+      host_read(ADDRESS_STICKY, sticky);
+      expect_equal("STICKY overrange bits after the clear", sticky[15:12],
+                   {hits[3], hits[2], hits[1], hits[0]});
+    end
+
+    // The read's header follows the clear's data word at once, so it samples
+    // two cycles after the clear's cycle.
+    note("reads right after a STICKY clear");
+    foreach (order[i]) begin
+      k = order[i];
+      first = core_edges + 40;
+      clear_edge = first + 16;
+      pattern = {32'(random64()), 16'(random64()), 16'hffff};
+      place_flags(k, first, pattern, 48);
+      id = post_write(ADDRESS_STICKY, 32'h0000_1000 << k, clear_edge);
+      read_counter(k, clear_edge + 1, value, at);
+      if (request_taken_edge[id] != clear_edge)
+        fail($sformatf("STICKY write taken at edge %0d, planned for %0d", request_taken_edge[id], clear_edge));
+      count_origin[k] = clear_edge;
+      expect_equal($sformatf("lane %0d OVR_COUNT read right after its clear", k), value, ones(pattern, 16, 17));
+      wait_edge(first + 56);
+      check_clipping(k, first, first + 47, ones(pattern, 0, 47), "placed for the clear");
+    end
+
+    note($sformatf("lane %0d reset during a count", special_lane));
+    k = special_lane;
+    source_mode[k] = SOURCE_CLIPPING;
+    cycles(40);
+    drop_allowed[k] = 1'b1;
+    next_cycle();
+    valid_level[k] = 1'b0;
+    cycles(16);
+    if (lane_state[k] != LANE_OFF)
+      fail($sformatf("lane %0d still carries samples 16 cycles after its clock-valid fell", k));
+    check_counter(k, 0, "with its lane in reset", held);
+    if (held < 8)
+      fail($sformatf("lane %0d counted only %0d cycles ahead of its reset", k, held));
+    cycles(20);
+    check_counter(k, 0, "with its lane in reset", value);
+    expect_equal($sformatf("lane %0d OVR_COUNT held through its lane reset", k), value, held);
+    next_cycle();
+    valid_level[k] = 1'b1;
+    wait_locked(4'b0001 << k, 60);
+    drop_allowed[k] = 1'b0;
+    cycles(20);
+    check_counter(k, 0, "after its lane returned", value);
+    if (value <= held)
+      fail($sformatf("lane %0d OVR_COUNT %0d did not count on from %0d", k, value, held));
+    check_counters("after a lane reset");
+
+    // The lanes are cleared 16 cycles apart, so that each reaches FFFF in a
+    // read slot of its own.
+    note("counters saturate at FFFF");
+    for (k = 0; k < 4; k++) begin
+      source_mode[k] = SOURCE_CONSTANT;
+      source_constant[k] = clipping_code();
+    end
+    cycles(40);
+    first = core_edges + 20;
+    foreach (order[i])
+      clear_counters(4'b0001 << order[i], first + 16 * i);
+    for (int poll = 1; poll < 8; poll++) begin
+      wait_edge(first + poll * 9000);
+      check_counter(random_range(0, 3), 0, "counting to saturation", value);
+    end
+    foreach (order[i]) begin
+      k = order[i];
+      check_counter(k, count_origin[k] + 65533, "one cycle before saturation", value);
+      expect_equal($sformatf("lane %0d OVR_COUNT after 65534 clipped cycles", k), value, 16'hfffe);
+      check_counter(k, count_origin[k] + 65539, "after saturation", value);
+      expect_equal($sformatf("lane %0d OVR_COUNT after 65540 clipped cycles", k), value, 16'hffff);
+    end
+    cycles(400);
+    for (k = 0; k < 4; k++) begin
+      check_counter(k, 0, "held at saturation", value);
+      expect_equal($sformatf("lane %0d OVR_COUNT held at saturation", k), value, 16'hffff);
+    end
+    check_sticky_counters("at saturation");
+
+    note($sformatf("clear of lane %0d at saturation with its flag high", order[0]));
+    clear_counters(4'b0001 << order[0], 0);
+    cycles(10);
+    check_counters("after a clear of one saturated lane");
+
+    note("core reset during a count");
+    clear_counters(4'hf, 0);
+    cycles(30);
+    check_counters("before a core reset");
+    assert_reset();
+    id = post_read(16'(ADDRESS_OVR_COUNT + order[1]), 1'b0, 0, 0);
+    cycles(12);
+    release_reset();
+    wait_response(id);
+    if (request_taken_edge.exists(id) && request_taken_edge[id] != reset_end_edge + 1)
+      fail($sformatf("read offered from reset taken at edge %0d, expected %0d", request_taken_edge[id],
+                     reset_end_edge + 1));
+    expect_equal($sformatf("lane %0d OVR_COUNT read first after a core reset", order[1]),
+                 response_value.exists(id) ? response_value[id] : 32'hffff_ffff, 0);
+    for (k = 0; k < 4; k++)
+      count_origin[k] = zero_word_last;
+    check_counters("after a core reset");
+    check_sticky_counters("after a core reset");
+
+    note("ID read first after a core reset");
+    assert_reset();
+    id = post_read(ADDRESS_ID, 1'b1, BLOCK_ID, 32'hffff_ffff);
+    cycles(8);
+    release_reset();
+    wait_response(id);
+    if (request_taken_edge.exists(id) && request_taken_edge[id] != reset_end_edge + 1)
+      fail($sformatf("ID read offered from reset taken at edge %0d, expected %0d", request_taken_edge[id],
+                     reset_end_edge + 1));
+    expect_equal("ID read first after a core reset", response_value.exists(id) ? response_value[id] : 0, BLOCK_ID);
+    for (k = 0; k < 4; k++)
+      count_origin[k] = zero_word_last;
+    host_write(ADDRESS_FRAME, {28'd0, frame_delays_for_phases(4'b0000)});
+    host_write(ADDRESS_CONTROL, 32'h0000_0000);
+    for (k = 0; k < 4; k++)
+      source_mode[k] = SOURCE_CLIPPING;
+    cycles(20);
+    for (k = 0; k < 4; k++)
+      drop_allowed[k] = 1'b0;
+    pulse_sysref();
+    wait_locked(4'hf, 200);
+    cycles(30);
+    check_counters("counting again after a core reset");
+    for (k = 0; k < 4; k++)
+      source_mode[k] = SOURCE_RANDOM;
+    cycles(100);
+    check_counters("on random codes after a core reset");
+    check_status(4'hf, 4'hf);
+  endtask
+
   // Phase run
 
   // Lane edge about the nearest core edge, negative before it
@@ -3009,7 +3511,11 @@
       valid_pulse_delay_ps[k] = -1;
       valid_pulse_length_ps[k] = 0;
       order[k] = k;
+      overrange_count[k] = 0;
+      flag_total[k] = 0;
+      count_origin[k] = 0;
     end
+    flag_last = -1;
     reset_versions();
 
     // The control flops keep their start-up values, which may be anything,
@@ -3060,6 +3566,8 @@
       "phase": test_phase();
       default: fail({"unknown test ", test_name});
     endcase
+    if (counter_run && !stopping)
+      test_overrange();
 
     wait_idle();
     report_register_clocks();
