--- a/tb/nr3d_tb.sv
+++ b/tb/nr3d_tb.sv
@@ -34,6 +34,7 @@
   localparam logic [31:0] STREAM_ERR = 32'h1;
   localparam logic [31:0] PREV_ERR = 32'h2;
   localparam logic [31:0] COMMIT_PENDING = 32'h4;
+  localparam logic [31:0] CTRL_BYPASS = 32'h2;
 
   // TYPES
   typedef struct packed {
@@ -263,7 +264,7 @@
 
   function automatic logic [31:0] register_mask(int index);
     case (index)
-      0: return 32'h0000_0001;
+      0: return 32'h0000_0003;
       1: return 32'h0FFF_0FFF;
       2: return 32'h0007_01FF;
       3: return 32'hFFFF_FFFF;
@@ -1071,9 +1072,18 @@
     reg_read(ADDRESS_COMMIT, value);
   endtask
 
-  task automatic write_case_registers(input int id);
-    for (int index = 0; index < 8; index++)
-      reg_write(8'(4 * index), cases[id * CASE_WORDS + FIELD_REGISTERS + index]);
+  task automatic write_case_registers(input int id, input logic bypass = 1'b0);
+    logic [31:0] value;
+    for (int index = 0; index < 8; index++) begin
+      value = cases[id * CASE_WORDS + FIELD_REGISTERS + index];
+      if (index == 0 && bypass)
+        value = value | CTRL_BYPASS;
+      reg_write(8'(4 * index), value);
+    end
+  endtask
+
+  task automatic write_case_ctrl(input int id, input logic bypass);
+    reg_write(ADDRESS_CTRL, cases[id * CASE_WORDS + FIELD_REGISTERS] | (bypass ? CTRL_BYPASS : 32'h0));
   endtask
 
   // The STATUS read after the commit also moves the request across before the caller offers a frame.
@@ -1103,9 +1113,9 @@
       abort("COMMIT_PENDING never returned to 0");
   endtask
 
-  task automatic load_case(input int id);
+  task automatic load_case(input int id, input logic bypass = 1'b0);
     logic pending;
-    write_case_registers(id);
+    write_case_registers(id, bypass);
     commit(pending);
     wait_commit_taken();
   endtask
@@ -1266,8 +1276,9 @@
     end
   endfunction
 
+  // A bypassed frame is expected to give back its own input image.
   function automatic int expect_case(int id, int slot = -1, int lines = -1, int checked = -1, int other = -1,
-                                     logic marked = 1'b0);
+                                     logic marked = 1'b0, logic bypassed = 1'b0);
     frame_t frame;
     frame.case_id = id;
     frame.width = `CASE_WIDTH(id);
@@ -1275,7 +1286,7 @@
     frame.lines = lines < 0 ? frame.height : lines;
     frame.checked_lines = checked < 0 ? frame.lines : checked;
     frame.alternatives = other >= 0 ? 2 : 1;
-    frame.first_image = `CASE_WORD(id, FIELD_EXPECTED);
+    frame.first_image = `CASE_WORD(id, bypassed ? FIELD_INPUT : FIELD_EXPECTED);
     frame.second_image = other >= 0 ? `CASE_WORD(other, FIELD_EXPECTED) : 0;
     frame.slot = slot;
     frame.serial = frame_serial;
@@ -1361,23 +1372,24 @@
   // so every frame uses exactly the set of its own case. A commit made while the transfer before it is still
   // closing would be remembered and load the bank later, with the writes that follow it, so each commit first
   // waits for COMMIT_PENDING to read 0.
-  task automatic play_frames(input int ids[$], input int line_gap, input int frame_gap, input logic timed);
+  task automatic play_frames(input int ids[$], input int line_gap, input int frame_gap, input logic timed,
+                             input logic [15:0] bypassed = '0);
     int frame;
     int serial;
-    load_case(ids[0]);
+    load_case(ids[0], bypassed[0]);
     if (ids.size() > 1)
-      write_case_registers(ids[1]);
+      write_case_registers(ids[1], bypassed[1]);
     for (int index = 0; index < ids.size(); index++) begin
       if (`CASE_WORD(ids[index], FIELD_BLEND) != 0)
         send_prev(ids[index]);
       frame = send_frame(ids[index], timed ? index % 2 : -1, line_gap, index == 0 ? 0 : frame_gap);
-      serial = expect_case(ids[index], timed ? index % 2 : -1);
+      serial = expect_case(ids[index], timed ? index % 2 : -1, -1, -1, -1, 1'b0, bypassed[index]);
       wait_started(frame);
       if (index + 1 < ids.size()) begin
         wait_commit_taken();
         commit_during_frame();
         if (index + 2 < ids.size())
-          write_case_registers(ids[index + 2]);
+          write_case_registers(ids[index + 2], bypassed[index + 2]);
       end
     end
     wait_outcome(serial);
@@ -1583,26 +1595,26 @@
     wait_drained();
   endtask
 
-  task automatic good_frame(input int id, input int slot);
+  task automatic good_frame(input int id, input int slot, input logic bypassed = 1'b0);
     int serial;
     if (`CASE_WORD(id, FIELD_BLEND) != 0)
       send_prev(id);
     void'(send_frame(id, slot, 0, 0));
-    serial = expect_case(id, slot);
+    serial = expect_case(id, slot, -1, -1, -1, 1'b0, bypassed);
     wait_outcome(serial);
     wait_drained();
     wait_pix(40);
   endtask
 
   // DAMAGED INPUT FRAMES
-  task automatic after_damage(input int next);
+  task automatic after_damage(input int next, input logic bypassed = 1'b0);
     wait_input_mark();
     expect_flag_by(input_mark_time, STREAM_ERR, "the mismatching input beat");
     wait_drained();
     wait_pix(40);
     clear_flags(STREAM_ERR);
     input_mark_seen = 1'b0;
-    good_frame(next, -1);
+    good_frame(next, -1, bypassed);
     check_status(32'h0, STREAM_ERR | PREV_ERR, "after a good frame");
   endtask
 
@@ -1804,6 +1816,215 @@
     check_status(32'h0, STREAM_ERR | PREV_ERR, "at the end");
   endtask
 
+  // BYPASS
+  // A case's expected image tells a bypassed frame from a filtered one only where the two differ.
+  function automatic int filtered_pixels(int id);
+    int count;
+    int input_base;
+    int expected_base;
+    count = 0;
+    input_base = `CASE_WORD(id, FIELD_INPUT);
+    expected_base = `CASE_WORD(id, FIELD_EXPECTED);
+    for (int index = 0; index < `CASE_WIDTH(id) * `CASE_HEIGHT(id); index++)
+      if (pixels[input_base + index] !== pixels[expected_base + index])
+        count++;
+    return count;
+  endfunction
+
+  // The caller offers the previous frame where one is read.
+  task automatic check_frame(input int id, input logic bypassed);
+    int serial;
+    void'(send_frame(id));
+    serial = expect_case(id, -1, -1, -1, -1, 1'b0, bypassed);
+    wait_outcome(serial);
+  endtask
+
+  task automatic run_bypass();
+    int ids[$];
+    int serial;
+    int plain;
+    longint prevs_before;
+    logic [31:0] value;
+    watchdog_cycles = 80000;
+    prev_quiet_check = 1'b1;
+    latency_asserted = 1'b1;
+    power_up();
+
+    // SUSTAINED WORKLOAD
+    // The three workload frames in bypass, the last two with the previous frame read as for blending.
+    ids = '{CASE_WORKLOAD_0, CASE_WORKLOAD_1, CASE_WORKLOAD_2};
+    prevs_before = prevs_accepted;
+    play_frames(ids, 0, 4 * 128, 1'b1, 3'b111);
+    wait_drained();
+    if (prevs_accepted - prevs_before != 2 * 128 * 64)
+      fail($sformatf("%0d previous-frame beats were taken in the bypassed workload, TEMPORAL_EN asks for %0d",
+                     prevs_accepted - prevs_before, 2 * 128 * 64));
+    if (input_stall_cycles != 0)
+      fail($sformatf("in_tready was 0 in %0d cycles within bypassed frames", input_stall_cycles));
+    if (output_gap_cycles != 0)
+      fail($sformatf("out_tvalid was 0 in %0d cycles within bypassed frames", output_gap_cycles));
+    $display("FIGURE bypass_input_stall_cycles %0d", input_stall_cycles);
+    $display("FIGURE bypass_output_gap_cycles %0d", output_gap_cycles);
+    $display("FIGURE bypass_latency_cycles %0d", latency_max);
+    check_status(32'h0, STREAM_ERR | PREV_ERR, "after the bypassed workload");
+
+    // BLENDING SETS UNDER BACK-PRESSURE
+    // Bypass, blending, bypass. The blended frame matches the model only if the bypassed frame before it read
+    // exactly its own previous frame.
+    input_gap_percent = 30;
+    prev_gap_percent = 30;
+    output_stall_percent = 40;
+    ids = '{CASE_STALLS_1, CASE_STALLS_2, CASE_STALLS_4};
+    prevs_before = prevs_accepted;
+    play_frames(ids, 0, 0, 1'b0, 3'b101);
+    wait_drained();
+    if (prevs_accepted - prevs_before != 3 * 32 * 16 || prev_queue.size() != 0 || prev_busy)
+      fail($sformatf("%0d previous-frame beats were taken over three blending frames, %0d were offered",
+                     prevs_accepted - prevs_before, 3 * 32 * 16));
+    check_status(32'h0, STREAM_ERR | PREV_ERR, "after aligned bypassed frames");
+    input_gap_percent = 0;
+    prev_gap_percent = 0;
+    output_stall_percent = 0;
+    prev_quiet_check = 1'b0;
+
+    // PREVIOUS FRAME BEHIND JUNK
+    // The bypassed frame finds its previous frame not aligned, and the frame after it is blended.
+    load_case(CASE_ERRORS_JUNK_0, 1'b1);
+    send_junk(3);
+    send_prev(CASE_ERRORS_JUNK_1);
+    build_frame(CASE_ERRORS_JUNK_0, -1, 0, 0);
+    scratch[scratch_index(CASE_ERRORS_JUNK_0, LAG + 2, 1)].marked = 1'b1;
+    queue_input();
+    serial = expect_case(CASE_ERRORS_JUNK_0, -1, -1, -1, -1, 1'b0, 1'b1);
+    wait_input_mark();
+    expect_flag_by(input_mark_time, PREV_ERR, "the first previous-frame read of a bypassed frame");
+    wait_outcome(serial);
+    input_mark_seen = 1'b0;
+    clear_flags(PREV_ERR);
+    load_case(CASE_ERRORS_JUNK_1);
+    check_frame(CASE_ERRORS_JUNK_1, 1'b0);
+    check_status(32'h0, PREV_ERR, "after an aligned frame");
+
+    // PREVIOUS-FRAME TLAST MISSING
+    // Every value of the bypassed frame is checked, also after the mismatch. The frame after it is blended or not,
+    // as without bypass, and its successor's previous frame is offered once that is known.
+    prev_mark_seen = 1'b0;
+    load_case(CASE_ERRORS_PREV_TLAST_0, 1'b1);
+    build_prev(CASE_ERRORS_PREV_TLAST_0, 0);
+    scratch[scratch_index(CASE_ERRORS_PREV_TLAST_0, 15, 3)].last = 1'b0;
+    scratch[scratch_index(CASE_ERRORS_PREV_TLAST_0, 15, 3)].marked = 1'b1;
+    queue_prev();
+    send_prev(CASE_ERRORS_PREV_TLAST_1);
+    build_frame(CASE_ERRORS_PREV_TLAST_0, -1, 0, 0);
+    scratch[scratch_index(CASE_ERRORS_PREV_TLAST_0, 1, 5)].marked = 1'b1;
+    queue_input();
+    serial = expect_case(CASE_ERRORS_PREV_TLAST_0, -1, -1, -1, -1, 1'b0, 1'b1);
+    wait_input_mark();
+    expect_flag_by(input_mark_time, PREV_ERR, "the mismatching previous-frame beat of a bypassed frame");
+    wait_outcome(serial);
+    input_mark_seen = 1'b0;
+    if (!prev_mark_seen)
+      fail("the mismatching previous-frame beat was not taken in the bypassed frame");
+    clear_flags(PREV_ERR);
+    load_case(CASE_ERRORS_PREV_TLAST_1);
+    void'(send_frame(CASE_ERRORS_PREV_TLAST_1));
+    serial = expect_case(CASE_ERRORS_PREV_TLAST_1, -1, -1, -1, CASE_ERRORS_PREV_TLAST_1_PLAIN);
+    wait_outcome(serial);
+    plain = frame_outcome[serial % FRAMES_KEPT] == 2 ? 1 : 0;
+    if (plain)
+      $display("SUMMARY the frame after a bypassed previous-frame mismatch was not aligned");
+    else
+      $display("SUMMARY the frame after a bypassed previous-frame mismatch was aligned");
+    if (frame_outcome[serial % FRAMES_KEPT] != 3)
+      check_status(plain ? PREV_ERR : 32'h0, PREV_ERR, "after the frame that follows a previous-frame mismatch");
+    clear_flags(PREV_ERR);
+    load_case(CASE_ERRORS_PREV_TLAST_2, 1'b1);
+    if (!plain)
+      send_prev(CASE_ERRORS_PREV_TLAST_2);
+    check_frame(CASE_ERRORS_PREV_TLAST_2, 1'b1);
+    check_status(32'h0, PREV_ERR, "after an aligned bypassed frame");
+
+    // DAMAGED FRAME WITH BLENDING
+    // Lines 2 and 3, unspecified in a blended frame, come out as received. The previous-frame beats that the
+    // damaged frame left behind make the next bypassed frame unaligned.
+    load_case(CASE_ERRORS_TEMPORAL_1, 1'b1);
+    send_prev(CASE_ERRORS_TEMPORAL_1);
+    build_frame(CASE_ERRORS_TEMPORAL_1, -1, 0, 0);
+    mark(scratch_index(CASE_ERRORS_TEMPORAL_1, 6, 4), 1'b1, 1'b0);
+    queue_input();
+    void'(expect_case(CASE_ERRORS_TEMPORAL_1, -1, 4, 4, -1, 1'b0, 1'b1));
+    wait_input_mark();
+    expect_flag_by(input_mark_time, STREAM_ERR, "the mismatching input beat of a bypassed frame");
+    wait_drained();
+    wait_pix(40);
+    input_mark_seen = 1'b0;
+    send_prev(CASE_ERRORS_TEMPORAL_3);
+    check_frame(CASE_ERRORS_TEMPORAL_2, 1'b1);
+    check_status(STREAM_ERR | PREV_ERR, STREAM_ERR | PREV_ERR, "after a bypassed frame without its previous frame");
+    clear_flags(STREAM_ERR | PREV_ERR);
+    load_case(CASE_ERRORS_TEMPORAL_3);
+    check_frame(CASE_ERRORS_TEMPORAL_3, 1'b0);
+    check_status(32'h0, STREAM_ERR | PREV_ERR, "after an aligned frame");
+
+    // COMMITS BETWEEN FRAMES
+    // From here on blending is off, and junk previous-frame beats are offered that no frame may take.
+    if (filtered_pixels(CASE_STALLS_3) == 0)
+      fail("case stalls_3 leaves every pixel unchanged, so bypass cannot be told from the filter");
+    $display("SUMMARY case stalls_3: %0d of %0d pixels differ between the filter and bypass",
+             filtered_pixels(CASE_STALLS_3), `CASE_WIDTH(CASE_STALLS_3) * `CASE_HEIGHT(CASE_STALLS_3));
+    prev_must_idle = 1'b1;
+    prev_flood = 1'b1;
+    ids = '{CASE_STALLS_3, CASE_STALLS_3, CASE_STALLS_3, CASE_STALLS_0};
+    play_frames(ids, 0, 0, 1'b0, 4'b0101);
+
+    // CTRL WRITES WITHOUT A COMMIT
+    // The register file follows every write, the pixel side only a commit.
+    load_case(CASE_STALLS_3, 1'b1);
+    write_case_ctrl(CASE_STALLS_3, 1'b0);
+    reg_read(ADDRESS_CTRL, value);
+    check_status(32'h0, COMMIT_PENDING, "after a CTRL write without a commit");
+    check_frame(CASE_STALLS_3, 1'b1);
+    load_case(CASE_STALLS_3);
+    write_case_ctrl(CASE_STALLS_3, 1'b1);
+    reg_read(ADDRESS_CTRL, value);
+    check_frame(CASE_STALLS_3, 1'b0);
+    load_case(CASE_STALLS_3, 1'b1);
+    check_frame(CASE_STALLS_3, 1'b1);
+    wait_drained();
+
+    // DAMAGED FRAMES
+    // After a mismatch in line r, lines 0 to r-1 come out as received, with exact framing. The first frame loses
+    // a pixel in line 4.
+    load_case(CASE_ERRORS_DROP, 1'b1);
+    build_frame(CASE_ERRORS_DROP, -1, 0, 0);
+    mark(scratch_index(CASE_ERRORS_DROP, 15, 4), 1'b1, 1'b0);
+    scratch.delete(scratch_index(CASE_ERRORS_DROP, 5, 4));
+    queue_input();
+    void'(expect_case(CASE_ERRORS_DROP, -1, 4, 4, -1, 1'b0, 1'b1));
+    after_damage(CASE_ERRORS_GOOD_1, 1'b1);
+
+    // ERROR IN LINE 0
+    build_frame(CASE_ERRORS_LINE0, -1, 0, 0);
+    mark(scratch_index(CASE_ERRORS_LINE0, 3, 0), 1'b1, 1'b0);
+    queue_input();
+    after_damage(CASE_ERRORS_GOOD_6, 1'b1);
+
+    // ERROR IN LINE 1
+    build_frame(CASE_ERRORS_LINE1, -1, 0, 0);
+    mark(scratch_index(CASE_ERRORS_LINE1, 5, 1), 1'b0, 1'b1);
+    queue_input();
+    void'(expect_case(CASE_ERRORS_LINE1, -1, 1, 1, -1, 1'b0, 1'b1));
+    after_damage(CASE_ERRORS_GOOD_7, 1'b1);
+
+    // ERROR IN THE LAST LINE
+    build_frame(CASE_ERRORS_LAST_LINE, -1, 0, 0);
+    mark(scratch_index(CASE_ERRORS_LAST_LINE, 9, 7), 1'b1, 1'b0);
+    queue_input();
+    void'(expect_case(CASE_ERRORS_LAST_LINE, -1, 7, 7, -1, 1'b0, 1'b1));
+    after_damage(CASE_ERRORS_GOOD_8, 1'b1);
+    check_status(32'h0, STREAM_ERR | PREV_ERR, "at the end");
+  endtask
+
   // The sensor offers 32 x 16 pixels in a 42 x 20 raster and never waits for in_tready.
   task automatic run_stream();
     int ids[$];
@@ -1939,6 +2160,13 @@
     wait_outcome(serial);
     check_status(32'h0, 32'hFFFF_FFFF, "at the end");
     check_all_registers();
+
+    // CTRL.BYPASS ACROSS A CONFIGURATION RESET
+    reg_write(ADDRESS_CTRL, CTRL_BYPASS);
+    reg_read(ADDRESS_CTRL, value);
+    cfg_reset_pulse(4);
+    check_all_registers();
+    check_status(32'h0, 32'hFFFF_FFFF, "after a configuration reset");
   endtask
 
   // REQUEST OVER A CONFIGURATION RESET
@@ -2535,7 +2763,7 @@
       test_name = "workload";
     if (test_name != "workload" && test_name != "backtoback" && test_name != "stalls" && test_name != "blanking" &&
         test_name != "single" && test_name != "params" && test_name != "errors" && test_name != "stream" &&
-        test_name != "registers" && test_name != "resets" && test_name != "bist")
+        test_name != "registers" && test_name != "resets" && test_name != "bist" && test_name != "bypass")
       abort($sformatf("no run is named %s", test_name));
     ready_to_run = 1'b1;
   end
@@ -2606,6 +2834,14 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (ready_to_run);
+    if (test_name == "bypass") begin
+      run_bypass();
+      run_done = 1'b1;
+    end
+  end
 
   initial begin
     wait (run_done);
