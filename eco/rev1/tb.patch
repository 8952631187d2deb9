--- a/tb/chengde_fdi_tb.sv
+++ b/tb/chengde_fdi_tb.sv
@@ -9,7 +9,7 @@
   localparam int CANDIDATES = 8;          // contents that one frame may have
   localparam int VERSIONS = 1024;         // map versions between core resets
   localparam int HISTORY = 256;           // writes of one register between core resets
-  localparam int ITEMS = 9;
+  localparam int ITEMS = 10;
   localparam int EVENTS = 64;
   localparam int STARTS = 16;
   localparam int NEVER = 32'h3fff_ffff;
@@ -39,6 +39,7 @@
   localparam int ITEM_ENABLE = 0;         // CTRL.enable
   localparam int ITEM_STREAM = 1;         // CTRL.stream_enable[s] is item 1 + s
   localparam int ITEM_OFFSET = 5;         // OFFSET{s} is item 5 + s
+  localparam int ITEM_MASK = 9;           // CTRL.saturation_mask
   localparam int BIT_CADENCE = 0;
   localparam int BIT_SATURATION = 1;
   localparam int BIT_CONFLICT = 2;
@@ -58,7 +59,7 @@
   localparam logic [11:0] ADDRESS_ID = 12'h00c;
   localparam logic [11:0] ADDRESS_OFFSET = 12'h010;
   localparam logic [11:0] ADDRESS_MAP = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h0000_0440;
+  localparam logic [31:0] ID_VALUE = 32'h0000_1440;
 
   // PORTS
   logic         clk;
@@ -281,6 +282,8 @@
   int          possible_last [8];
   int          clear_start [8];
   int          clear_done [8];
+  int          masked_until;           // last cycle of a saturation taken as masked
+  int          masked_saturations;
 
   // RESETS
   logic        core_reset_seen;
@@ -721,6 +724,23 @@
       clear_start[b] = n;
       clear_done[b] = NEVER;
     end
+    masked_until = -NEVER;
+  endtask
+
+  // A mask write can still reach frames that are already committed. Their
+  // masked saturations may then set the bit, and their sure ones may not.
+  task automatic mask_change(input int value, input int n);
+    int j;
+    if (value == 0 && masked_until >= n) begin
+      event_possible(BIT_SATURATION, masked_until);
+    end
+    if (value == 1) begin
+      for (j = maximum(0, event_count[BIT_SATURATION] - EVENTS); j < event_count[BIT_SATURATION]; j++) begin
+        if (event_high[BIT_SATURATION][j % EVENTS] >= n) begin
+          event_high[BIT_SATURATION][j % EVENTS] = NEVER;
+        end
+      end
+    end
   endtask
 
   function automatic string status_name(input int b);
@@ -1035,6 +1055,8 @@
   task automatic commit_frame(input int n);
     int serial;
     int i;
+    int mask_low;
+    int mask_high;
     serial = framer_sequence;
     i = serial % RING;
     frame_valid[i] = 1'b1;
@@ -1060,7 +1082,13 @@
     last_whole_set = pending_set;
     last_whole_group = pending_group;
     if (group_saturates(pending_set, pending_group, pending_overlap)) begin
-      if (pending_maybe) begin
+      item_range(ITEM_MASK, pending_first, n + latency, mask_low, mask_high);
+      if (mask_low == 1) begin
+        masked_until = maximum(masked_until, n + latency);
+        if (!pending_maybe) begin
+          masked_saturations++;
+        end
+      end else if (pending_maybe || mask_high == 1) begin
         event_possible(BIT_SATURATION, n + latency);
       end else begin
         event_sure(BIT_SATURATION, pending_first, n + latency);
@@ -1069,8 +1097,15 @@
   endtask
 
   task automatic cancel_frame(input int n);
+    int mask_low;
+    int mask_high;
     if (cancelled_may_saturate(pending_set, pending_group, pending_overlap)) begin
-      event_possible(BIT_SATURATION, n + 16 + latency);
+      item_range(ITEM_MASK, pending_first, n + 16 + latency, mask_low, mask_high);
+      if (mask_low == 1) begin
+        masked_until = maximum(masked_until, n + 16 + latency);
+      end else begin
+        event_possible(BIT_SATURATION, n + 16 + latency);
+      end
     end
     last_whole_valid = 1'b0;
   endtask
@@ -1658,6 +1693,10 @@
       for (s = 0; s < stream_count; s++) begin
         item_change(ITEM_STREAM + s, int'(data[4 + s]), n);
       end
+      if (int'(data[8]) != item_latest(ITEM_MASK)) begin
+        mask_change(int'(data[8]), n);
+      end
+      item_change(ITEM_MASK, int'(data[8]), n);
     end else if (word == 1) begin
       write_clears = data[7:0] & 8'hf7;
       for (b = 0; b < status_bits; b++) begin
@@ -1843,6 +1882,17 @@
     end
   endtask
 
+  // A write to a read-only register completes normally and changes nothing
+  task automatic write_ignored(input logic [11:0] address, input logic [31:0] data);
+    apb_call(1'b1, address, data, 1'b0);
+    if (reply_error !== 1'b0) begin
+      fail($sformatf("APB write of %08h to read-only %03h completed with pslverr", data, address));
+    end
+    if (reply_data !== 32'd0) begin
+      fail($sformatf("APB write of %08h to read-only %03h returned prdata %08h, not zero", data, address, reply_data));
+    end
+  endtask
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] value);
     logic error;
     logic aborted;
@@ -2134,10 +2184,13 @@
     write_rejected(12'h800, 32'hffff_ffff);
 
     // READ-ONLY REGISTERS
-    write_rejected(ADDRESS_FRAME, 32'h0000_01ff);
-    write_rejected(ADDRESS_ID, 32'h0000_0000);
+    write_ignored(ADDRESS_FRAME, 32'h0000_01ff);
+    write_ignored(ADDRESS_ID, 32'h0000_0000);
     check_register(ADDRESS_ID, ID_VALUE);
     check_register(ADDRESS_FRAME, 32'd0);
+    write_ignored(ADDRESS_ID + 12'h003, 32'hffff_ffff);
+    write_ignored(ADDRESS_FRAME + 12'h001, 32'hffff_ffff);
+    check_reset_values();
 
     // OFFSET RANGE
     set_offset(2, 30);
@@ -2156,9 +2209,19 @@
     write_register(ADDRESS_STATUS, 32'hffff_ffff);
     check_register(ADDRESS_STATUS, 32'd0);
     write_register(ADDRESS_CTRL, 32'hffff_fffe);
-    check_register(ADDRESS_CTRL, 32'h0000_00f0);
+    check_register(ADDRESS_CTRL, 32'h0000_01f0);
     write_register(ADDRESS_CTRL, 32'h0000_0000);
     check_register(ADDRESS_CTRL, 32'd0);
+
+    // SATURATION MASK WITH THE OTHER CTRL FIELDS
+    write_register(ADDRESS_CTRL, 32'h0000_0100);
+    check_register(ADDRESS_CTRL, 32'h0000_0100);
+    write_register(ADDRESS_CTRL, 32'h0000_0151);
+    check_register(ADDRESS_CTRL, 32'h0000_0151);
+    write_register(ADDRESS_CTRL, 32'h0000_00e0);
+    check_register(ADDRESS_CTRL, 32'h0000_00e0);
+    write_register(ADDRESS_CTRL, 32'hffff_fe0e);
+    check_register(ADDRESS_CTRL, 32'h0000_0000);
     read_register(ADDRESS_OFFSET + 12'h004, value);
     if (value !== 32'd0) begin
       fail($sformatf("OFFSET1 reads %08h after rejected writes elsewhere", value));
@@ -2189,6 +2252,15 @@
     wait_cycles(300 + random_below(16));
     write_map_entry(5, contiguous_entry(5));
     wait_cycles(200);
+
+    // MASK AND READ-ONLY WRITES WHILE FRAMES RUN
+    write_register(ADDRESS_CTRL, 32'h0000_01f1);
+    check_register(ADDRESS_CTRL, 32'h0000_01f1);
+    write_ignored(ADDRESS_FRAME, 32'h0000_0000);
+    write_ignored(ADDRESS_ID, 32'h0000_0000);
+    check_register(ADDRESS_ID, ID_VALUE);
+    write_register(ADDRESS_CTRL, 32'h0000_00f1);
+    check_register(ADDRESS_CTRL, 32'h0000_00f1);
     write_rejected(ADDRESS_OFFSET + 12'h004, 32'd31);
     set_offset(2, 0);
     set_offset(3, 30);
@@ -2221,6 +2293,14 @@
         fail($sformatf("sub%0d lost frames with ready high", s));
       end
     end
+
+    // READ-ONLY WRITES WITH FRAMES BEHIND
+    write_ignored(ADDRESS_FRAME, 32'h0000_0000);
+    write_ignored(ADDRESS_FRAME, ~{23'd0, 1'b1, 8'(newest)});
+    write_ignored(ADDRESS_ID, ~ID_VALUE);
+    check_frame_register();
+    check_register(ADDRESS_ID, ID_VALUE);
+    check_register(ADDRESS_CTRL, 32'h0000_00f1);
   endtask
 
   // Partial maps, right after reset and after other data filled the buffers
@@ -2337,7 +2417,8 @@
     set_offset(1, 4);
     set_offset(3, 10);
     set_ready(100, 100, 90, 100);
-    start_framer(32'h0000_00f1);
+    start_framer(32'h0000_01f1);
+    check_register(ADDRESS_CTRL, 32'h0000_01f1);
     traffic_begin(SET_RANDOM, 0, 4000, random_below(16));
     wait_cycles(700 + random_below(16));
 
@@ -2358,6 +2439,19 @@
     check_reset_values();
     check_register(ADDRESS_OFFSET + 12'h004, 32'd0);
 
+    // CORE RESET, READ-ONLY WRITE AT THE SECOND PCLK EDGE
+    // Writes to FRAME and ID complete normally out of reset, but not here
+    write_register(ADDRESS_CTRL, 32'h0000_0100);
+    @(negedge clk);
+    #(random_below(900) / 1000.0);
+    pulse_and_reach(RESET_CORE, 40.0 + random_below(10000) / 1000.0, 2, reached);
+    apb_call(1'b1, ADDRESS_ID, 32'h0000_0000, 1'b1);
+    if (reply_error !== 1'b1) begin
+      fail("a write of ID in the second pclk cycle after the core reset completed without pslverr");
+    end
+    wait_after_reset();
+    check_reset_values();
+
     // CONFIGURE AGAIN
     for (k = 0; k < slot_cycles; k++) begin
       write_map_entry(k, contiguous_entry(k));
@@ -2365,7 +2459,7 @@
     end
     set_offset(2, 3);
     traffic_finish();
-    start_framer(32'h0000_00f1);
+    start_framer(32'h0000_01f1);
     traffic_begin(SET_RANDOM, traffic_group, 4000, random_below(16));
     wait_cycles(600 + random_below(16));
 
@@ -2387,7 +2481,7 @@
     check_register(ADDRESS_FRAME, 32'd0);
     program_map(0);
     traffic_finish();
-    start_framer(32'h0000_00f1);
+    start_framer(32'h0000_01f1);
     traffic_begin(SET_RANDOM, traffic_group, 4000, random_below(16));
     wait_cycles(600 + random_below(16));
 
@@ -2401,8 +2495,8 @@
     aborted = reply_aborted;
     start = reply_start;
     done = reply_done;
-    if (error !== 1'b0 || value !== 32'h0000_00f1) begin
-      fail($sformatf("a read in the first pclk cycle after the APB reset gave %08h, pslverr %0d", value, error));
+    if (error !== 1'b0 || value !== 32'h0000_01f1) begin
+      fail($sformatf("a read of CTRL in the first pclk cycle after the APB reset gave %08h, pslverr %0d", value, error));
     end
     apb_reset_edges(reached);
     check_register(ADDRESS_OFFSET + 12'h008, 32'd5);
@@ -2451,6 +2545,7 @@
     if (error !== 1'b0 || value !== 32'd2) begin
       fail($sformatf("a read started during the APB reset gave %08h, pslverr %0d", value, error));
     end
+    check_register(ADDRESS_CTRL, 32'h0000_01f1);
     wait_cycles(300);
     check_status(1'b1);
 
@@ -2626,7 +2721,7 @@
     set_offset(1, random_below(31));
     set_offset(2, random_below(31));
     set_ready(100, 90, 70, 100);
-    start_framer(32'h0000_0071);
+    start_framer(32'h0000_0171);
     traffic_begin(SET_RANDOM, random_below(400), 4000, random_below(16));
     wait_cycles(600 + random_below(200));
 
@@ -2636,6 +2731,7 @@
         stress_case(RESET_APB, operation == 0, position);
       end
     end
+    check_register(ADDRESS_CTRL, 32'h0000_0171);
     check_status(1'b1);
 
     // CORE RESET ALONE AND BOTH TOGETHER
@@ -2724,10 +2820,58 @@
     end
   endtask
 
-  // Full-scale frames: bins and the saturation flag of each frame
+  // A group whose frame saturates when it is sent alone, with a zero overlap
+  task automatic saturating_group(output int group);
+    int tries;
+    for (tries = 0; tries < 1000; tries++) begin
+      group = 1 + random_below(FULLSCALE_GROUPS - 1);
+      if (fullscale_saturation[group][1]) begin
+        return;
+      end
+    end
+    fail("no full-scale group saturates with a zero overlap");
+  endtask
+
+  task automatic expect_saturation(input logic expected, input string situation);
+    logic [31:0] value;
+    apb_call(1'b0, ADDRESS_STATUS, 32'd0, 1'b0);
+    value = reply_data;
+    if (reply_error !== 1'b0) begin
+      fail("APB read of STATUS completed with pslverr");
+    end
+    if (value[BIT_SATURATION] !== expected) begin
+      fail($sformatf("STATUS.saturation is %0d %s (read %08h)", value[BIT_SATURATION], situation, value));
+    end
+    status_compare(value, reply_start, reply_done);
+  endtask
+
+  // One saturating group alone, then the bit is read and cleared
+  task automatic send_saturating(input logic masked, input string situation);
+    int group;
+    int masked_before;
+    int events_before;
+    saturating_group(group);
+    masked_before = masked_saturations;
+    events_before = event_count[BIT_SATURATION];
+    traffic_begin(SET_FULLSCALE, group, 1, 2 + random_below(30));
+    traffic_wait();
+    wait_cycles(latency + 20);
+    if (masked && masked_saturations == masked_before) begin
+      fail($sformatf("bench sent group %0d, but no saturation under a sure mask", group));
+    end
+    if (!masked && event_count[BIT_SATURATION] == events_before) begin
+      fail($sformatf("bench sent group %0d, but no sure saturation", group));
+    end
+    expect_saturation(!masked, situation);
+    write_register(ADDRESS_STATUS, 32'h0000_0002);
+  endtask
+
+  // Full-scale frames: bins and the saturation flag of each frame, with and
+  // without the saturation mask
   task automatic test_fullscale();
     int j;
     int group;
+    int masked_before;
     both_resets(60.0);
     program_map(0);
     set_offset(1, 5);
@@ -2751,16 +2895,74 @@
     check_frame_register();
     check_status(1'b1);
 
+    // SATURATION MASK OVER A SET BIT
+    saturating_group(group);
+    traffic_begin(SET_FULLSCALE, group, 1, 2 + random_below(30));
+    traffic_wait();
+    wait_cycles(latency + 20);
+    write_register(ADDRESS_CTRL, 32'h0000_01f1);
+    check_register(ADDRESS_CTRL, 32'h0000_01f1);
+    expect_saturation(1'b1, "after the mask was set over a set bit");
+    write_register(ADDRESS_STATUS, 32'h0000_0002);
+    expect_saturation(1'b0, "after its clear under the mask");
+
+    // EVERY GROUP UNDER THE MASK
+    // The streams carry the frames, so the clipped bins are checked as well
+    masked_before = masked_saturations;
+    traffic_begin(SET_FULLSCALE, 0, FULLSCALE_GROUPS, 2 + random_below(30));
+    traffic_wait();
+    wait_streams(400);
+    wait_cycles(latency + 20);
+    if (masked_saturations == masked_before) begin
+      fail("no full-scale frame saturated under the mask");
+    end
+    expect_saturation(1'b0, $sformatf("after %0d saturating frames under the mask", masked_saturations - masked_before));
+
+    // MASK CLEARED AGAIN
+    write_register(ADDRESS_CTRL, 32'h0000_00f1);
+    check_register(ADDRESS_CTRL, 32'h0000_00f1);
+    send_saturating(1'b0, "after a saturating frame with the mask cleared");
+    wait_streams(400);
+
     // ONE ROTATOR SATURATING IN ONE OUTPUT CYCLE
-    // Every other saturation would hide a missed one, so each pair is checked alone
-    write_register(ADDRESS_CTRL, 32'h0000_0001);
+    // Every other saturation would hide a missed one, so each pair is checked
+    // alone, first under the mask and then without it
     for (j = 0; j < tone_cases; j++) begin
+      write_register(ADDRESS_CTRL, 32'h0000_0101);
+      masked_before = masked_saturations;
+      traffic_begin(SET_TONE, 2 * j, 2, 2 + random_below(30));
+      traffic_wait();
+      wait_cycles(latency + 20);
+      if (masked_saturations == masked_before) begin
+        fail($sformatf("tone pair %0d saturated nothing under the mask", j));
+      end
+      expect_saturation(1'b0, $sformatf("after tone pair %0d under the mask", j));
+      write_register(ADDRESS_CTRL, 32'h0000_0001);
       traffic_begin(SET_TONE, 2 * j, 2, 2 + random_below(30));
       traffic_wait();
       wait_cycles(latency + 20);
       check_status(1'b1);
     end
     check_frame_register();
+
+    // MASK THROUGH EACH RESET
+    // The APB reset alone keeps the mask, the core reset clears it
+    write_register(ADDRESS_CTRL, 32'h0000_0101);
+    reset_pulse(RESET_APB, 40.0 + random_below(10000) / 1000.0);
+    wait_after_reset();
+    check_register(ADDRESS_CTRL, 32'h0000_0101);
+    send_saturating(1'b1, "after a saturating frame under the mask kept through the APB reset");
+    core_reset(40.0 + random_below(10000) / 1000.0);
+    check_register(ADDRESS_CTRL, 32'd0);
+    start_framer(32'h0000_0001);
+    send_saturating(1'b0, "after a saturating frame following the core reset");
+    write_register(ADDRESS_CTRL, 32'h0000_0101);
+    send_saturating(1'b1, "after a saturating frame under the mask set after the core reset");
+    both_resets(40.0 + random_below(10000) / 1000.0);
+    check_reset_values();
+    start_framer(32'h0000_0001);
+    send_saturating(1'b0, "after a saturating frame following both resets");
+    check_frame_register();
   endtask
 
   // Maps 2, 3 and 4, and random maps, with collisions at the write ports
@@ -3021,6 +3223,7 @@
     cut_dropped = 0;
     cut_rejected = 0;
     maybe_frames = 0;
+    masked_saturations = 0;
     tx_checked_from = NEVER;
     write_item_count = 0;
     write_version = -1;
@@ -3100,6 +3303,7 @@
              stream_skips[0], stream_skips[1], stream_skips[2], stream_skips[3], cadence_errors, maybe_frames);
     $display("%s: cut writes taken %0d, dropped %0d, transfers rejected by the core reset %0d",
              test_name, cut_taken, cut_dropped, cut_rejected);
+    $display("%s: saturating frames under the mask %0d", test_name, masked_saturations);
     if (!failed) begin
       $display("BENCH PASS");
     end
