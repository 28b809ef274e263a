--- a/tb/renamer_model_pkg.sv
+++ b/tb/renamer_model_pkg.sv
@@ -214,4 +214,153 @@
 
   endclass
 
+  // level crossing between the clocks
+  class crossing_level;
+
+    bit value;
+    bit previous;
+    realtime changed;
+
+    function new(bit start);
+      value = start;
+      previous = start;
+      changed = -1.0;
+    endfunction
+
+    function void set(bit next, realtime now);
+      if (next == value) return;
+      previous = value;
+      value = next;
+      changed = now;
+    endfunction
+
+    // an edge of the other clock at the instant of a change sees the old value, as it
+    // does in simulation of the RTL
+    function bit sampled(realtime now);
+      return changed == now ? previous : value;
+    endfunction
+
+  endclass
+
+  // the core's control-valid flag and the request and acknowledge handshake that
+  // sets it, edge by edge in both domains, with control_wait (CONTROL bit 8) the
+  // inverse of the flag after the APB side's two-flop synchronizer
+  class control_handshake;
+
+    // core domain
+    bit            core_pin;
+    int            core_release_edges;
+    crossing_level core_reset;
+    crossing_level flag;
+    crossing_level acknowledge;
+    bit            request_seen [2];
+
+    // apb domain
+    int            apb_release_edges;
+    crossing_level request;
+    bit            reset_seen [2];
+    bit            flag_seen [2];
+    bit            acknowledge_seen [2];
+    bit            access_taken;
+    bit            access_finished;
+    bit            resend;
+
+    function new();
+      core_pin = 1'b0;
+      core_release_edges = 0;
+      core_reset = new(1'b1);
+      flag = new(1'b0);
+      acknowledge = new(1'b0);
+      request_seen = '{1'b0, 1'b0};
+      apb_release_edges = 0;
+      request = new(1'b0);
+      reset_seen = '{1'b1, 1'b1};
+      flag_seen = '{1'b0, 1'b0};
+      acknowledge_seen = '{1'b0, 1'b0};
+      access_taken = 1'b0;
+      access_finished = 1'b0;
+      resend = 1'b1;
+    endfunction
+
+    // reads of core registers and valid CONTROL writes cross to the core
+    function bit crosses(bit write, logic [11:0] address, logic [31:0] data);
+      bit widths_legal = data[2:0] inside {[1:6]} && data[6:4] inside {[1:4]};
+      if (address[1:0] != 2'd0) return 1'b0;
+      if (write) return address == 12'h004 && widths_legal;
+      return address == 12'h008 || address[11:4] == 8'h01;
+    endfunction
+
+    // rst_n asserts the synchronized core reset at once
+    function void core_level(bit level, realtime now);
+      core_pin = level;
+      if (!level) begin
+        core_release_edges = 0;
+        core_reset.set(1'b1, now);
+      end
+    endfunction
+
+    // the core takes the control values on the third clk edge of a request
+    function void core_edge(realtime now);
+      bit in_reset = core_reset.value;
+      bit take = request_seen[1] && !acknowledge.value;
+      bit next_acknowledge = !in_reset && request_seen[1];
+
+      request_seen[1] = request_seen[0];
+      request_seen[0] = request.sampled(now);
+      acknowledge.set(next_acknowledge, now);
+      if (in_reset) begin
+        flag.set(1'b0, now);
+      end else if (take) begin
+        flag.set(1'b1, now);
+      end
+
+      // released by the second clk edge after rst_n rises
+      if (core_pin && core_release_edges < 2) begin
+        core_release_edges++;
+        if (core_release_edges == 2) core_reset.set(1'b0, now);
+      end
+    endfunction
+
+    // a transfer starts for a crossing access, after an APB reset or while the flag
+    // is seen low, but never while another runs or the core reset is seen
+    function void apb_edge(bit apb_pin, bit core_access, realtime now);
+      bit in_reset = !apb_pin || apb_release_edges < 2;
+      bit idle = !request.value && !acknowledge_seen[1];
+      bit free = !access_taken && !access_finished;
+      bit start_access = core_access && free && idle && !reset_seen[1];
+      bit start = start_access || ((resend || !flag_seen[1]) && idle && !reset_seen[1]);
+      bit done = acknowledge_seen[1] || reset_seen[1];
+
+      if (in_reset) begin
+        request.set(1'b0, now);
+        access_taken = 1'b0;
+        access_finished = 1'b0;
+        resend = 1'b1;
+      end else begin
+        request.set((request.value && !done) || start, now);
+        access_finished = access_taken && done;
+        access_taken = (access_taken && !done) || start_access;
+        resend = resend && !start;
+      end
+
+      reset_seen[1] = reset_seen[0];
+      reset_seen[0] = core_reset.sampled(now);
+      flag_seen[1] = flag_seen[0];
+      flag_seen[0] = flag.sampled(now);
+      acknowledge_seen[1] = acknowledge_seen[0];
+      acknowledge_seen[0] = acknowledge.sampled(now);
+
+      if (!apb_pin) begin
+        apb_release_edges = 0;
+      end else if (apb_release_edges < 2) begin
+        apb_release_edges++;
+      end
+    endfunction
+
+    function bit waiting();
+      return !flag_seen[1];
+    endfunction
+
+  endclass
+
 endpackage
--- a/tb/renamer_tb.sv
+++ b/tb/renamer_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDRESS_GROUP_COUNT = 12'h014;
   localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h018;
   localparam logic [11:0] ADDRESS_REDIRECT_COUNT = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h5245_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h5245_4E02;
 
   // redirect target choice
   localparam int OLDEST = 0;
@@ -1202,15 +1202,62 @@
 
   always @(negedge clk) core_cycle();
 
+  // control_wait reference
+
+  control_handshake handshake = new();
+
+  always @(rst_n) handshake.core_level(rst_n, $realtime);
+
+  always @(posedge clk) handshake.core_edge($realtime);
+
+  always @(posedge apb_clk) begin
+    handshake.apb_edge(apb_rst_n, apb_psel && handshake.crosses(apb_pwrite, apb_paddr, apb_pwdata), $realtime);
+  end
+
+  // apb_clk edges ahead of the clk edges that assert and release the synchronized core reset
+  int      apb_edge_index = 0;
+  int      core_high_edges = 0;
+  int      reset_low_apb_edge = -1;
+  int      reset_release_apb_edge = -1;
+  realtime reset_low_margin = 0.0;
+  realtime reset_release_margin = 0.0;
+
+  function automatic realtime apb_edge_margin();
+    realtime since_last = $realtime - apb_rise_time;
+    realtime to_next = apb_rise_time + 10.0 - $realtime;
+    return since_last < to_next ? since_last : to_next;
+  endfunction
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      if (core_high_edges > 0) begin
+        reset_low_apb_edge = apb_edge_index;
+        reset_low_margin = apb_edge_margin();
+      end
+      core_high_edges = 0;
+    end else begin
+      core_high_edges++;
+      if (core_high_edges == 2) begin
+        reset_release_apb_edge = apb_edge_index;
+        reset_release_margin = apb_edge_margin();
+      end
+    end
+  end
+
   // APB master
 
   bit apb_armed = 1'b0;
   bit apb_chained = 1'b0;
   int apb_edges = 0;
 
+  // the apb_clk edge ahead of the last read's access cycle, and control_wait in the model there
+  int read_edge = 0;
+  bit read_wait = 1'b0;
+
   always @(posedge apb_clk) begin
     apb_rise_time = $realtime;
     apb_edges = apb_rst_n ? apb_edges + 1 : 0;
+    apb_edge_index++;
     #2;
     if (apb_armed && apb_edges <= 1 && apb_pready) fail("apb_pready high while the APB domain is in reset");
   end
@@ -1244,6 +1291,8 @@
     end
     read_data = apb_prdata;
     error = apb_pslverr;
+    read_edge = apb_edge_index;
+    read_wait = handshake.waiting();
     @(posedge apb_clk);
     #1;
     if (chain) begin
@@ -1286,6 +1335,25 @@
     return 32'((cluster_width << 4) | group_width);
   endfunction
 
+  // CONTROL as the last read saw it, control_wait taken from the model
+  function automatic logic [31:0] control_read(int group_width, int cluster_width);
+    return control_value(group_width, cluster_width) | {23'd0, read_wait, 8'd0};
+  endfunction
+
+  task automatic expect_control(int group_width, int cluster_width, bit at_once = 1'b0);
+    logic [31:0] data;
+    bit error;
+    int waits;
+    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits);
+    if (error) begin
+      fail("CONTROL read failed");
+    end else if (data != control_read(group_width, cluster_width)) begin
+      fail($sformatf("CONTROL read %h after apb_clk edge %0d, expected %h", data, read_edge,
+                     control_read(group_width, cluster_width)));
+    end
+    if (at_once && waits != 0) fail($sformatf("CONTROL read took %0d wait states, expected none", waits));
+  endtask
+
   // the core holds the new values once the write completes
   task automatic write_control(int group_width, int cluster_width, bit at_once = 1'b0);
     expect_write(ADDRESS_CONTROL, control_value(group_width, cluster_width) | 32'hA5A5_A588 & ~32'h77, 1'b0,
@@ -1451,7 +1519,7 @@
     reset_request = 1'b0;
     wait_credits_full(200);
     expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
-    expect_read(ADDRESS_CONTROL, 32'h46, 1'b0, 1'b1);
+    expect_control(6, 4, 1'b1);
     read_status(tags_int, tags_fp, checkpoints, restoring);
     if (tags_int != tags_fp || tags_int % 8 != 0 || tags_int < 128 || tags_int > 192 || checkpoints != 64
         || restoring) begin
@@ -1475,7 +1543,7 @@
       expect_read(ADDRESS_REDIRECT_COUNT, 32'h0, 1'b1);
       expect_write(ADDRESS_STALL_COUNT, 32'h0, 1'b1);
       expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
-      expect_read(ADDRESS_CONTROL, control_value(control_group_width, control_cluster_width), 1'b0, 1'b1);
+      expect_control(control_group_width, control_cluster_width, 1'b1);
     end
     apb_cycles(apb_length);
     garbage_in_reset = 1'b0;
@@ -1530,7 +1598,9 @@
     if (access_after) begin
       apb_chained = 1'b1;
       apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits);
-      if (error || data != 32'h46) fail($sformatf("CONTROL read after APB reset: %h, pslverr %b", data, error));
+      if (error || data != control_read(6, 4)) begin
+        fail($sformatf("CONTROL read after APB reset: %h, expected %h, pslverr %b", data, control_read(6, 4), error));
+      end
       if (waits < 1) fail($sformatf("CONTROL read during APB reset completed after %0d wait states", waits));
     end
     @(posedge clk);
@@ -2224,7 +2294,7 @@
     cycles(300);
     blocks_left = 0;
     drain(3000);
-    expect_read(ADDRESS_CONTROL, control_value(3, 2), 1'b0, 1'b1);
+    expect_control(3, 2, 1'b1);
     set_exact();
     send(150);
     drain(2000);
@@ -2242,7 +2312,7 @@
       cycles(300);
       blocks_left = 0;
       drain(3000);
-      expect_read(ADDRESS_CONTROL, control_value(6, 4), 1'b0, 1'b1);
+      expect_control(6, 4, 1'b1);
       core_group_width = 6;
       core_cluster_width = 4;
       set_exact();
@@ -2372,9 +2442,13 @@
 
   task automatic test_apb_reset();
     start_run();
+    apb_reset_cases();
+  endtask
+
+  task automatic apb_reset_cases();
     traffic_defaults();
     write_control(5, 3);
-    expect_read(ADDRESS_CONTROL, 32'h35, 1'b0, 1'b1);
+    expect_control(5, 3, 1'b1);
     set_exact();
     send(100000);
     cycles(200);
@@ -2402,7 +2476,7 @@
     cycles(300);
     blocks_left = 0;
     drain(3000);
-    expect_read(ADDRESS_CONTROL, 32'h24, 1'b0, 1'b1);
+    expect_control(4, 2, 1'b1);
     set_exact();
     send(150);
     drain(2000);
@@ -2416,7 +2490,7 @@
     while (rst_n) @(posedge clk);
     apb_cycles(4);
     write_control(3, 1, 1'b1);
-    expect_read(ADDRESS_CONTROL, 32'h13, 1'b0, 1'b1);
+    expect_control(3, 1, 1'b1);
     apb_cycles(2);
     garbage_in_reset = 1'b0;
     reset_request = 1'b0;
@@ -2458,7 +2532,7 @@
     expect_write(ADDRESS_REDIRECT_COUNT, 32'h0, 1'b1);
     expect_write(12'h005, 32'h0000_0011, 1'b1);
     expect_read(ADDRESS_ID, ID_VALUE, 1'b0, 1'b1);
-    expect_read(ADDRESS_CONTROL, 32'h46, 1'b0, 1'b1);
+    expect_control(6, 4, 1'b1);
 
     // CONTROL limits
     for (int group = 0; group < 8; group++) begin
@@ -2469,7 +2543,7 @@
           control_group_width = group;
           control_cluster_width = cluster;
         end
-        expect_read(ADDRESS_CONTROL, control_value(control_group_width, control_cluster_width), 1'b0, 1'b1);
+        expect_control(control_group_width, control_cluster_width, 1'b1);
       end
     end
     write_control(6, 4);
@@ -2480,7 +2554,7 @@
     apb_transfer(1'b1, ADDRESS_CONTROL, control_value(3, 4), data, error, waits, 1'b1);
     if (error) fail("second of two CONTROL writes failed");
     apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits);
-    if (error || data != control_value(3, 4)) fail($sformatf("CONTROL after two writes %h", data));
+    if (error || data != control_read(3, 4)) fail($sformatf("CONTROL after two writes %h", data));
     control_group_width = 3;
     control_cluster_width = 4;
     core_group_width = 3;
@@ -2528,6 +2602,204 @@
     check_quiescent();
   endtask
 
+  // CONTROL reads of the control_wait test, by the apb_clk edge ahead of each access cycle
+  int          wait_read_edges [$];
+  logic [31:0] wait_read_words [$];
+  bit          wait_read_errors [$];
+  bit          wait_read_model [$];
+  bit [3:0]    wait_edges_read = '0;
+
+  task automatic note_control_read(input bit chain = 1'b0);
+    logic [31:0] data;
+    bit error;
+    int waits;
+    apb_transfer(1'b0, ADDRESS_CONTROL, 32'h0, data, error, waits, chain);
+    wait_read_edges.push_back(read_edge);
+    wait_read_words.push_back(data);
+    wait_read_errors.push_back(error);
+    wait_read_model.push_back(read_wait);
+  endtask
+
+  // returns 1 ns after apb_clk edge index
+  task automatic wait_apb_edge(int index);
+    if (apb_edge_index >= index) begin
+      fail($sformatf("bench: apb_clk edge %0d has passed", index));
+      return;
+    end
+    while (apb_edge_index < index) begin
+      @(posedge apb_clk);
+      #1;
+    end
+  endtask
+
+  // back to back reads, the first in the access cycle after edge first
+  task automatic control_reads(int first, int count);
+    wait_apb_edge(first - 1);
+    apb_chained = 1'b1;
+    for (int i = 0; i < count; i++) note_control_read(i < count - 1);
+  endtask
+
+  function automatic string edge_text(int index);
+    return index == NEVER ? "none" : $sformatf("%0d", index);
+  endfunction
+
+  // control_wait must be set from edge rise up to edge fall and agree with the model
+  function automatic void check_control_wait(string scenario, int rise, int fall);
+    string reads = "";
+    foreach (wait_read_edges[i]) begin
+      int index = wait_read_edges[i];
+      bit expected = index >= rise && index < fall;
+      logic [31:0] word = wait_read_words[i];
+      reads = {reads, $sformatf(" %0d:%0d", index, word[8])};
+      if (wait_read_errors[i]) begin
+        fail($sformatf("%s: CONTROL read after apb_clk edge %0d failed", scenario, index));
+      end else if (word[8] != expected) begin
+        fail($sformatf("%s: control_wait %0d after apb_clk edge %0d, expected %0d (rise on edge %s, fall on edge %s)",
+                       scenario, word[8], index, expected, edge_text(rise), edge_text(fall)));
+      end else if (word[8] != wait_read_model[i]) begin
+        fail($sformatf("%s: control_wait %0d after apb_clk edge %0d, the handshake model gives %0d", scenario, word[8],
+                       index, wait_read_model[i]));
+      end else if ((word & ~32'h100) != control_value(control_group_width, control_cluster_width)) begin
+        fail($sformatf("%s: CONTROL %h after apb_clk edge %0d, widths %0d and %0d expected", scenario, word, index,
+                       control_group_width, control_cluster_width));
+      end
+      wait_edges_read |= {index == fall, index == fall - 1, index == rise, index == rise - 1};
+    end
+    $display("renamer_tb: %s: rise on apb_clk edge %s, fall on edge %s, reads (edge:control_wait)%s", scenario,
+             edge_text(rise), edge_text(fall), reads);
+    wait_read_edges.delete();
+    wait_read_words.delete();
+    wait_read_errors.delete();
+    wait_read_model.delete();
+  endfunction
+
+  function automatic void check_reset_margins();
+    if (reset_low_margin < 0.1 || reset_release_margin < 0.1) begin
+      fail($sformatf("bench: core reset edges %0.3f ns and %0.3f ns from an apb_clk edge", reset_low_margin,
+                     reset_release_margin));
+    end
+  endfunction
+
+  task automatic test_control_wait();
+    int groups;
+    start_run();
+    traffic_defaults();
+
+    // every reserved bit written as one, bit 8 among them, then reads with groups flowing
+    expect_write(ADDRESS_CONTROL, control_value(5, 3) | ~32'h77, 1'b0);
+    control_group_width = 5;
+    control_cluster_width = 3;
+    core_group_width = 5;
+    core_cluster_width = 3;
+    note_control_read();
+    set_exact();
+    send(100000);
+    cycles(100);
+    groups = total_groups;
+    repeat (6) begin
+      note_control_read();
+      cycles(20);
+    end
+    if (total_groups == groups) fail("bench: no group renamed while CONTROL was read");
+    check_control_wait("groups flowing", NEVER, NEVER);
+    blocks_left = 0;
+    drain(3000);
+    write_control(6, 4);
+
+    // core reset with the APB domain running, the second pass reading on the other edges
+    wait_edges_read = '0;
+    for (int pass = 0; pass < 2; pass++) begin
+      int start = apb_edge_index + 6;
+      fork
+        control_reads(start - 3 + pass, 10);
+        begin
+          wait_apb_edge(start);
+          garbage_in_reset = 1'b1;
+          reset_request = 1'b1;
+          wait_apb_edge(start + 8);
+          garbage_in_reset = 1'b0;
+          reset_request = 1'b0;
+        end
+      join
+      check_reset_margins();
+      check_control_wait($sformatf("core reset, pass %0d", pass + 1), reset_low_apb_edge + 2,
+                         reset_release_apb_edge + 5);
+    end
+    if (wait_edges_read != 4'b1111) fail($sformatf("bench: reads missed an edge next to the rise or fall (%b)",
+                                                   wait_edges_read));
+
+    // core reset inside an APB reset
+    wait_edges_read = '0;
+    for (int pass = 0; pass < 2; pass++) begin
+      int start = apb_edge_index + 3;
+      fork
+        control_reads(start + 11 + 2 * pass, 4 - pass);
+        begin
+          wait_apb_edge(start);
+          apb_rst_n = 1'b0;
+          wait_apb_edge(start + 2);
+          garbage_in_reset = 1'b1;
+          reset_request = 1'b1;
+          wait_apb_edge(start + 6);
+          garbage_in_reset = 1'b0;
+          reset_request = 1'b0;
+          wait_apb_edge(start + 10);
+          apb_rst_n = 1'b1;
+        end
+      join
+      check_reset_margins();
+      if (wait_read_edges[0] != start + 12 + pass) fail("bench: first read after the APB reset misplaced");
+      check_control_wait($sformatf("core reset inside an APB reset, pass %0d", pass + 1), reset_low_apb_edge + 2,
+                         start + 15);
+    end
+    if (wait_edges_read[3:2] != 2'b11) fail($sformatf("bench: reads missed an edge next to the fall (%b)",
+                                                      wait_edges_read));
+
+    // APB reset alone with groups flowing, read from the first access cycle after it
+    set_bound(6, 4);
+    send(100000);
+    cycles(100);
+    for (int pass = 0; pass < 2; pass++) begin
+      int start = apb_edge_index + 3;
+      groups = total_groups;
+      fork
+        control_reads(start + 4 + 2 * pass, 4);
+        begin
+          wait_apb_edge(start);
+          apb_rst_n = 1'b0;
+          wait_apb_edge(start + 3);
+          apb_rst_n = 1'b1;
+        end
+      join
+      if (wait_read_edges[0] != start + 5 + pass) fail("bench: first read after the APB reset misplaced");
+      check_control_wait($sformatf("APB reset alone, pass %0d", pass + 1), NEVER, NEVER);
+      if (total_groups == groups) fail("bench: no group renamed across the APB reset");
+    end
+    blocks_left = 0;
+    drain(3000);
+
+    // a CONTROL write in a core reset, bit 8 clear and the other reserved bits set
+    wait_apb_edge(apb_edge_index + 1);
+    garbage_in_reset = 1'b1;
+    reset_request = 1'b1;
+    apb_cycles(4);
+    expect_write(ADDRESS_CONTROL, control_value(4, 2) | ~32'h177, 1'b0, 1'b1);
+    control_group_width = 4;
+    control_cluster_width = 2;
+    note_control_read();
+    garbage_in_reset = 1'b0;
+    reset_request = 1'b0;
+    apb_cycles(8);
+    note_control_read();
+    check_reset_margins();
+    check_control_wait("CONTROL write in a core reset", reset_low_apb_edge + 2, reset_release_apb_edge + 5);
+    set_exact();
+    send(150);
+    drain(2000);
+    check_quiescent();
+    write_control(6, 4);
+  endtask
+
   task automatic test_mixed();
     start_run();
     traffic_defaults();
@@ -2621,6 +2893,12 @@
         watchdog_cycles = 12000;
         test_reset_order();
       end
+      // the APB reset cases run here too, because the sign-off allows twelve bench runs
+      "control_wait": begin
+        watchdog_cycles = 15000;
+        test_control_wait();
+        apb_reset_cases();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
