--- a/tb/nr3d_tb.sv
+++ b/tb/nr3d_tb.sv
@@ -18,6 +18,7 @@
   localparam int SLOT_PIXELS = 16384;           // largest frame whose latency is measured
   localparam int ERRORS_SHOWN = 20;
   localparam int FRAMES_KEPT = 1024;
+  localparam int COMPUTED_WORDS = 4096;         // images that the bench works out itself, after the cases'
 
   // RANDOM STREAMS
   localparam int STREAM_INPUT = 0;
@@ -34,6 +35,7 @@
   localparam logic [31:0] STREAM_ERR = 32'h1;
   localparam logic [31:0] PREV_ERR = 32'h2;
   localparam logic [31:0] COMMIT_PENDING = 32'h4;
+  localparam logic [31:0] CTRL_BYPASS = 32'h2;
 
   // TYPES
   typedef struct packed {
@@ -163,7 +165,7 @@
   );
 
   // TEST DATA
-  logic [15:0] pixels [0:PIXEL_WORDS-1];
+  logic [15:0] pixels [0:PIXEL_WORDS+COMPUTED_WORDS-1];
   logic [31:0] cases [0:CASE_COUNT*CASE_WORDS-1];
 
   // RUN STATE
@@ -263,7 +265,7 @@
 
   function automatic logic [31:0] register_mask(int index);
     case (index)
-      0: return 32'h0000_0001;
+      0: return 32'h0000_0003;
       1: return 32'h0FFF_0FFF;
       2: return 32'h0007_01FF;
       3: return 32'hFFFF_FFFF;
@@ -487,6 +489,7 @@
   real    input_mark_time;
   logic   no_frame_start;
   longint frame_start_edge [0:63];
+  real    frame_start_time [0:63];
 
   longint prevs_accepted;
   logic   prev_mark_seen;
@@ -666,6 +669,7 @@
           $display("TRACE %0.2f ns: frame %0d starts, %0d previous-frame beats taken so far", $realtime, in_frame,
                    prevs_accepted);
         frame_start_edge[in_frame % 64] = pix_cycle;
+        frame_start_time[in_frame % 64] = $realtime;
         if (no_frame_start)
           fail("a frame started while BIST was requested");
       end
@@ -978,6 +982,11 @@
   logic        command_model;
   logic [31:0] command_result;
   string       command_note;
+  real         ack_rise_time;
+
+  // An access is performed at the edge where reg_ack rises.
+  always @(posedge reg_ack)
+    ack_rise_time = $realtime;
 
   task automatic reg_idle();
     reg_req = 1'b0;
@@ -1071,9 +1080,18 @@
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
@@ -1103,9 +1121,9 @@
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
@@ -1266,8 +1284,9 @@
     end
   endfunction
 
+  // A bypassed frame is expected to give back its own input image.
   function automatic int expect_case(int id, int slot = -1, int lines = -1, int checked = -1, int other = -1,
-                                     logic marked = 1'b0);
+                                     logic marked = 1'b0, logic bypassed = 1'b0);
     frame_t frame;
     frame.case_id = id;
     frame.width = `CASE_WIDTH(id);
@@ -1275,7 +1294,7 @@
     frame.lines = lines < 0 ? frame.height : lines;
     frame.checked_lines = checked < 0 ? frame.lines : checked;
     frame.alternatives = other >= 0 ? 2 : 1;
-    frame.first_image = `CASE_WORD(id, FIELD_EXPECTED);
+    frame.first_image = `CASE_WORD(id, bypassed ? FIELD_INPUT : FIELD_EXPECTED);
     frame.second_image = other >= 0 ? `CASE_WORD(other, FIELD_EXPECTED) : 0;
     frame.slot = slot;
     frame.serial = frame_serial;
@@ -1361,23 +1380,24 @@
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
@@ -1583,26 +1603,26 @@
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
 
@@ -1804,6 +1824,661 @@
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
+  // FILTER REFERENCE
+  // The filter without blending, from the filter arithmetic, for an image held in reference_image. No case holds
+  // a line of the reset width, so the bench works out its output itself.
+  logic [15:0] reference_image [0:SLOT_PIXELS-1];
+
+  function automatic int clamp(int value, int low, int high);
+    return value < low ? low : (value > high ? high : value);
+  endfunction
+
+  function automatic int distance(int first, int second);
+    return first > second ? first - second : second - first;
+  endfunction
+
+  function automatic int radius_class(int radius);
+    case (radius)
+      0: return 0;
+      1: return 1;
+      2: return 2;
+      4: return 3;
+      5: return 4;
+      8: return 5;
+      9: return 6;
+      10: return 7;
+      default: return 8;
+    endcase
+  endfunction
+
+  function automatic logic [15:0] reference_pixel(int width, int height, int x, int y);
+    logic [31:0] range_word;
+    logic [31:0] spatial_low;
+    logic [31:0] spatial_high;
+    logic [31:0] sharpen_word;
+    logic [15:0] beat;
+    int half;
+    int center_y;
+    int center_c;
+    int column;
+    int row;
+    int luma;
+    int chroma;
+    int range_weight;
+    int class_index;
+    int weight;
+    int sum_y;
+    int sum_c;
+    int sum_w;
+    int filtered_y;
+    int filtered_c;
+    int high_pass;
+    int cored;
+    int term;
+    range_word = register_reset(2);
+    spatial_low = register_reset(3);
+    spatial_high = register_reset(4);
+    sharpen_word = register_reset(5);
+    half = (WINDOW_WIDTH - 1) / 2;
+    beat = reference_image[y * width + x];
+    center_y = int'(beat[7:0]);
+    center_c = int'(beat[15:8]);
+
+    // WEIGHTED SUM
+    sum_y = 0;
+    sum_c = 0;
+    sum_w = 0;
+    for (int dy = -2; dy <= 2; dy++) begin
+      for (int dx = -half; dx <= half; dx++) begin
+        column = clamp(x + dx, 0, width - 1);
+        row = clamp(y + dy, 0, height - 1);
+        beat = reference_image[row * width + column];
+        luma = int'(beat[7:0]);
+        beat = reference_image[row * width + (x % 2 == 0 ? column & ~1 : column | 1)];
+        chroma = int'(beat[15:8]);
+        range_weight = distance(luma, center_y) + distance(chroma, center_c);
+        if (range_weight <= int'(range_word[8:0]))
+          range_weight = 15;
+        else
+          range_weight = 15 - ((range_weight - int'(range_word[8:0])) >> range_word[18:16]);
+        if (range_weight < 0)
+          range_weight = 0;
+        class_index = radius_class(dx * dx + dy * dy);
+        weight = range_weight * int'(class_index < 8 ? spatial_low[4 * class_index +: 4] : spatial_high[3:0]);
+        sum_y += weight * luma;
+        sum_c += weight * chroma;
+        sum_w += weight;
+      end
+    end
+    filtered_y = sum_w == 0 ? center_y : (2 * sum_y + sum_w) / (2 * sum_w);
+    filtered_c = sum_w == 0 ? center_c : (2 * sum_c + sum_w) / (2 * sum_w);
+
+    // SHARPENING
+    high_pass = 8 * center_y;
+    for (int dy = -1; dy <= 1; dy++) begin
+      for (int dx = -1; dx <= 1; dx++) begin
+        if (dx != 0 || dy != 0) begin
+          beat = reference_image[clamp(y + dy, 0, height - 1) * width + clamp(x + dx, 0, width - 1)];
+          high_pass -= int'(beat[7:0]);
+        end
+      end
+    end
+    if (high_pass > int'(sharpen_word[10:0]))
+      cored = high_pass - int'(sharpen_word[10:0]);
+    else if (high_pass < -int'(sharpen_word[10:0]))
+      cored = high_pass + int'(sharpen_word[10:0]);
+    else
+      cored = 0;
+    term = (cored * int'(sharpen_word[23:16]) + 8) >>> 4;
+    return {8'(filtered_c), 8'(clamp(filtered_y + term, 0, 255))};
+  endfunction
+
+  // The reference must give the model's image of a case that uses the reset filter set.
+  task automatic check_reference(input int id);
+    int width;
+    int height;
+    int input_base;
+    int expected_base;
+    int wrong;
+    logic [15:0] value;
+    for (int index = 2; index <= 5; index++)
+      if (cases[id * CASE_WORDS + FIELD_REGISTERS + index] !== register_reset(index))
+        fail($sformatf("case %0d register %0d is %h, not the reset value that the reference uses", id, index,
+                       cases[id * CASE_WORDS + FIELD_REGISTERS + index]));
+    width = `CASE_WIDTH(id);
+    height = `CASE_HEIGHT(id);
+    input_base = `CASE_WORD(id, FIELD_INPUT);
+    expected_base = `CASE_WORD(id, FIELD_EXPECTED);
+    for (int index = 0; index < width * height; index++)
+      reference_image[index] = pixels[input_base + index];
+    wrong = 0;
+    for (int y = 0; y < height; y++) begin
+      for (int x = 0; x < width; x++) begin
+        value = reference_pixel(width, height, x, y);
+        if (value !== pixels[expected_base + y * width + x]) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("the bench's filter reference gives %h at (%0d, %0d) of case %0d, the model %h", value, x,
+                           y, id, pixels[expected_base + y * width + x]));
+        end
+      end
+    end
+    $display("SUMMARY filter reference against case %0d: %0d of %0d pixels differ", id, wrong, width * height);
+  endtask
+
+  // BYPASS OR FILTER
+  // A frame expected with expect_bypass_or_filter has outcome 1 when bypassed and 2 when filtered.
+  function automatic int bypass_outcome(logic bypass);
+    return bypass ? 1 : 2;
+  endfunction
+
+  function automatic string outcome_name(int outcome);
+    return outcome == 1 ? "bypassed" : (outcome == 2 ? "filtered" : "matching neither");
+  endfunction
+
+  function automatic int expect_bypass_or_filter(int id);
+    return expect_case(id, -1, -1, -1, id, 1'b0, 1'b1);
+  endfunction
+
+  task automatic check_bypass_state(input int id, input logic bypassed, input string when);
+    int serial;
+    void'(send_frame(id));
+    serial = expect_bypass_or_filter(id);
+    wait_outcome(serial);
+    if (frame_outcome[serial % FRAMES_KEPT] != bypass_outcome(bypassed))
+      fail($sformatf("the frame %0s came out %0s, it must be %0s", when,
+                     outcome_name(frame_outcome[serial % FRAMES_KEPT]), outcome_name(bypass_outcome(bypassed))));
+  endtask
+
+  // A line of the reset width, closed by a one-pixel second line, must come out as a frame of one line, filtered
+  // with the reset set and without blending. A pixel side that held another width would flag the first line.
+  task automatic reset_set_line();
+    logic [31:0] size;
+    int width;
+    int changed;
+    beat_t beat;
+    frame_t frame;
+    size = register_reset(1);
+    width = int'(size[11:0]);
+    frame_counter++;
+    for (int index = 0; index <= width; index++) begin
+      beat.data = 16'(random_next(STREAM_SCENARIO));
+      beat.user = index == 0;
+      beat.last = index >= width - 1;
+      beat.opens = index == 0;
+      beat.closes = 1'b0;
+      beat.marked = index == width;
+      beat.gap = 0;
+      beat.tag = -1;
+      beat.frame = frame_counter;
+      if (index < width) begin
+        reference_image[index] = beat.data;
+        input_queue.push_back(beat);
+      end else begin
+        scratch = '{beat};
+      end
+    end
+    frames_sent++;
+    changed = 0;
+    for (int x = 0; x < width; x++) begin
+      pixels[PIXEL_WORDS + x] = reference_pixel(width, 1, x, 0);
+      pixels[PIXEL_WORDS + width + x] = reference_image[x];
+      if (pixels[PIXEL_WORDS + x] !== reference_image[x])
+        changed++;
+    end
+    if (changed == 0)
+      fail("the reset-width line comes out unchanged by the reset set, so bypass cannot be told from it");
+    $display("SUMMARY reset-width line: %0d of %0d pixels differ between the reset set and bypass", changed, width);
+    frame.case_id = -1;
+    frame.width = width;
+    frame.height = int'(size[27:16]);
+    frame.lines = 1;
+    frame.checked_lines = 1;
+    frame.alternatives = 2;
+    frame.first_image = PIXEL_WORDS;
+    frame.second_image = PIXEL_WORDS + width;
+    frame.slot = -1;
+    frame.serial = frame_serial;
+    frame.input_frame = frame_counter;
+    frame.prev_marked = 1'b0;
+    frame_outcome[frame_serial % FRAMES_KEPT] = -1;
+    frame_serial++;
+    expect_queue.push_back(frame);
+    while (input_queue.size() > 0 || input_busy)
+      @(posedge pix_clk);
+    wait_cfg(20);
+    check_status(32'h0, STREAM_ERR, "after a line of the reset width, so the pixel side holds another width");
+    input_queue.push_back(scratch[0]);
+    wait_input_mark();
+    expect_flag_by(input_mark_time, STREAM_ERR, "a one-pixel second line");
+    wait_outcome(frame.serial);
+    if (frame_outcome[frame.serial % FRAMES_KEPT] != 1)
+      fail($sformatf("the line of the reset width came out %0s, it must be filtered with the reset set",
+                     frame_outcome[frame.serial % FRAMES_KEPT] == 2 ? "bypassed" : "matching neither"));
+    wait_drained();
+    input_mark_seen = 1'b0;
+    clear_flags(STREAM_ERR);
+  endtask
+
+  // COMMIT DURING BIST
+  // bist_en rises delay cycles before the frame's TUSER beat is offered, and a commit that flips BYPASS is made and
+  // taken during the test. A frame held back by the test starts after the copy, so it must use the new set. One
+  // that started before the test must use the old set.
+  task automatic commit_during_bist(input int delay, input logic bypass_before, output logic held);
+    int frame;
+    int serial;
+    int polls;
+    int waited;
+    int expected;
+    logic taken;
+    real rise_time;
+    logic [31:0] status;
+    load_case(CASE_STALLS_3, bypass_before);
+    write_case_ctrl(CASE_STALLS_3, !bypass_before);
+    wait_pix(20);
+    bist_driven = 1'b1;
+    pix_step();
+    if (delay == 0) begin
+      #1.0;
+      frame = send_frame(CASE_STALLS_3);
+      pix_step();
+    end
+    bist_en = 1'b1;
+    bist_wen = 1'b0;
+    bist_ren = 1'b0;
+    rise_time = $realtime;
+    if (delay > 0) begin
+      repeat (delay - 1)
+        pix_step();
+      #1.0;
+      frame = send_frame(CASE_STALLS_3);
+    end
+    serial = expect_bypass_or_filter(CASE_STALLS_3);
+    waited = 0;
+    while (bist_ready !== 1'b1 && waited < 20000) begin
+      @(posedge pix_clk);
+      waited++;
+    end
+    if (bist_ready !== 1'b1)
+      abort("bist_ready never rose");
+    taken = started_frame >= frame;
+    held = taken && frame_outcome[serial % FRAMES_KEPT] < 0;
+    if (held && out_frame_open)
+      fail("the held frame gave output beats before bist_ready rose");
+    #(pix_drive);
+    fork
+      begin
+        reg_write(ADDRESS_COMMIT, 32'h1);
+        polls = 0;
+        do begin
+          read_status(status);
+          polls++;
+        end while (status[2] !== 1'b0 && polls < 100);
+        if (status[2] !== 1'b0)
+          fail("the commit made during the BIST test was still pending after 100 reads, so no frame waited over a copy");
+      end
+      for (int index = 0; index < 12; index++)
+        bist_cycle(6'h3F, 1'b1, 1'b1, 960 + index, random_next(STREAM_SCENARIO), 32'hFFFF_FFFF, index % 6);
+    join
+    if (bist_ready !== 1'b1)
+      fail("bist_ready fell during the test");
+    bist_leave();
+    wait_outcome(serial);
+    wait_drained();
+    expected = bypass_outcome(held || !taken ? !bypass_before : bypass_before);
+    if (frame_outcome[serial % FRAMES_KEPT] != expected)
+      fail($sformatf("a frame %0s came out %0s, the %0s set with BYPASS %b must be used",
+                     !taken ? "taken after a BIST test" : held ? "held back by BIST" : "started before BIST",
+                     outcome_name(frame_outcome[serial % FRAMES_KEPT]), held || !taken ? "new" : "old",
+                     held || !taken ? !bypass_before : bypass_before));
+    if (taken)
+      $display("SUMMARY TUSER beat offered %0d cycles after bist_en rose: taken at pixel edge %0d of bist_en, %0s, %0s (%0s set)",
+               delay, int'($ceil((frame_start_time[frame % 64] - rise_time) / pix_period)),
+               held ? "held back by BIST" : "started before BIST", outcome_name(frame_outcome[serial % FRAMES_KEPT]),
+               frame_outcome[serial % FRAMES_KEPT] == bypass_outcome(bypass_before) ? "old" : "new");
+    else
+      $display("SUMMARY TUSER beat offered %0d cycles after bist_en rose: taken after the test, %0s (%0s set)", delay,
+               outcome_name(frame_outcome[serial % FRAMES_KEPT]),
+               frame_outcome[serial % FRAMES_KEPT] == bypass_outcome(bypass_before) ? "old" : "new");
+  endtask
+
+  // COMMIT JUST BEFORE A FRAME
+  // The frame's TUSER beat is offered offset pixel cycles after the commit's request rises, or before it where the
+  // offset is negative. A beat taken before the commit is performed must give the old set, one taken after STATUS
+  // has read COMMIT_PENDING at 0 the new set, and one taken in between either set, over the whole frame.
+  function automatic string relative(real difference, string event_name);
+    return $sformatf("%0.2f ns %0s %0s", difference < 0.0 ? -difference : difference,
+                     difference < 0.0 ? "before" : "after", event_name);
+  endfunction
+
+  task automatic commit_before_frame(input int offset, input logic bypass_before, output int window);
+    int frame;
+    int serial;
+    int polls;
+    int outcome;
+    real performed;
+    real settled;
+    real taken;
+    logic [31:0] status;
+    write_case_ctrl(CASE_STALLS_3, !bypass_before);
+    fork
+      begin
+        repeat (offset < 0 ? -offset : 0)
+          @(posedge pix_clk);
+        reg_write(ADDRESS_COMMIT, 32'h1);
+        performed = ack_rise_time;
+        polls = 0;
+        do begin
+          read_status(status);
+          polls++;
+        end while (status[2] !== 1'b0 && polls < 2000);
+        if (status[2] !== 1'b0)
+          abort("COMMIT_PENDING never returned to 0");
+        settled = ack_rise_time;
+      end
+      begin
+        if (offset >= 0) begin
+          @(posedge reg_req);
+          repeat (offset)
+            @(posedge pix_clk);
+        end
+        frame = send_frame(CASE_STALLS_3);
+        serial = expect_bypass_or_filter(CASE_STALLS_3);
+      end
+    join
+    wait_outcome(serial);
+    wait_drained();
+    wait_pix(20);
+    taken = frame_start_time[frame % 64];
+    outcome = frame_outcome[serial % FRAMES_KEPT];
+    window = taken < performed ? 0 : (taken > settled ? 2 : 1);
+    if (window == 0 && outcome == bypass_outcome(!bypass_before))
+      fail($sformatf("a frame taken %0s of BYPASS %b did not use the old set", relative(taken - performed, "the commit"),
+                     !bypass_before));
+    if (window == 2 && outcome == bypass_outcome(bypass_before))
+      fail($sformatf("a frame taken %0s did not use the new set with BYPASS %b",
+                     relative(taken - settled, "the read of COMMIT_PENDING at 0"), !bypass_before));
+    $display("SUMMARY commit of BYPASS %b, TUSER beat offered at cycle %0d of the request: taken %0s and %0s, %0s (%0s)",
+             !bypass_before, offset, relative(taken - performed, "the commit"),
+             relative(taken - settled, "the read of COMMIT_PENDING at 0"),
+             outcome == bypass_outcome(bypass_before) ? "old set" : outcome == bypass_outcome(!bypass_before) ?
+             "new set" : "neither set", window == 0 ? "old set required" : window == 2 ? "new set required" :
+             "either set allowed");
+  endtask
+
+  task automatic run_bypass();
+    int ids[$];
+    int serial;
+    int plain;
+    int frame;
+    int held_count;
+    int window;
+    int window_count [0:2];
+    logic held;
+    longint prevs_before;
+    logic [31:0] value;
+    watchdog_cycles = 200000;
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
+
+    // CONFIGURATION RESET WITH BYPASS COMMITTED
+    // The pixel side keeps its set, so the next frame is still bypassed while CTRL and STATUS read 0.
+    load_case(CASE_STALLS_3, 1'b1);
+    cfg_reset_pulse(4);
+    reg_command(1'b0, ADDRESS_CTRL, 32'h0, 1'b0, 32'h0, 32'hFFFF_FFFF, " after a configuration reset");
+    check_status(32'h0, 32'hFFFF_FFFF, "after a configuration reset with BYPASS committed");
+    check_bypass_state(CASE_STALLS_3, 1'b1, "after a configuration reset alone with BYPASS committed");
+    check_status(32'h0, 32'hFFFF_FFFF, "after the bypassed frame that follows a configuration reset");
+
+    // PIXEL RESET AFTER THE CONFIGURATION RESET
+    // The pixel side asks for the bank, which holds the reset values since the configuration reset.
+    check_reference(CASE_WORKLOAD_0);
+    arm_tready_rule(1'b0, 1'b0);
+    pix_reset_pulse(4, 1'b0);
+    check_status(32'h0, 32'hFFFF_FFFF, "after a pixel reset");
+    reset_set_line();
+    check_all_registers();
+
+    // PIXEL RESET WITH BYPASS COMMITTED
+    // A pixel reset in mid-frame. The pixel side asks for the committed set again, so the next frame is bypassed.
+    load_case(CASE_STALLS_3, 1'b1);
+    frame = send_frame(CASE_STALLS_3);
+    void'(expect_case(CASE_STALLS_3, -1, -1, -1, -1, 1'b0, 1'b1));
+    wait_started(frame);
+    wait_pix(100 + random_below(STREAM_SCENARIO, 200));
+    arm_tready_rule(1'b0, 1'b0);
+    pix_reset_pulse(4, 1'b1);
+    check_bypass_state(CASE_STALLS_3, 1'b1, "after a pixel reset alone with BYPASS committed");
+    wait_drained();
+    check_status(32'h0, 32'hFFFF_FFFF, "after a pixel reset with BYPASS committed");
+    check_all_registers();
+
+    // COMMIT DURING BIST
+    // TUSER beats offered with bist_en, one cycle and two cycles after it, with BYPASS flipped both ways. At least
+    // one beat must be taken while BIST holds its frame back.
+    held_count = 0;
+    for (int delay = 0; delay < 3; delay++) begin
+      for (int bypass = 0; bypass < 2; bypass++) begin
+        commit_during_bist(delay, bypass == 1, held);
+        if (held)
+          held_count++;
+      end
+    end
+    if (held_count == 0)
+      fail("no TUSER beat was taken while BIST held its frame back");
+
+    // COMMIT JUST BEFORE A FRAME
+    load_case(CASE_STALLS_3);
+    window_count = '{0, 0, 0};
+    for (int offset = -4; offset < 36; offset++) begin
+      commit_before_frame(offset, (offset + 4) % 2 == 1, window);
+      window_count[window]++;
+    end
+    $display("SUMMARY commits just before a frame: %0d frames taken before the commit, %0d while it was pending, %0d after",
+             window_count[0], window_count[1], window_count[2]);
+    if (window_count[0] == 0 || window_count[1] == 0 || window_count[2] == 0)
+      fail("the TUSER beats of the commit sweep did not fall before, during and after the commit");
+    check_status(32'h0, 32'hFFFF_FFFF, "after the commit sweep");
+  endtask
+
   // The sensor offers 32 x 16 pixels in a 42 x 20 raster and never waits for in_tready.
   task automatic run_stream();
     int ids[$];
@@ -1939,6 +2614,13 @@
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
@@ -2535,7 +3217,7 @@
       test_name = "workload";
     if (test_name != "workload" && test_name != "backtoback" && test_name != "stalls" && test_name != "blanking" &&
         test_name != "single" && test_name != "params" && test_name != "errors" && test_name != "stream" &&
-        test_name != "registers" && test_name != "resets" && test_name != "bist")
+        test_name != "registers" && test_name != "resets" && test_name != "bist" && test_name != "bypass")
       abort($sformatf("no run is named %s", test_name));
     ready_to_run = 1'b1;
   end
@@ -2606,6 +3288,14 @@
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
