--- a/tb/txp_tb.sv
+++ b/tb/txp_tb.sv
@@ -640,10 +640,12 @@
   logic [39:0] source_next [PAIRS];
   logic [39:0] line_interp [PAIRS];
   logic [39:0] line_expected [PAIRS];
+  bit line_window_ramp [PAIRS];           // a ramp pair of a window block in release 1.2
   int line_generation;                    // pix_reset_count when the line was prepared
   int frame_t;
   int frame_height;
   logic [39:0] drive_expected;
+  bit drive_window_ramp;
   int drive_line;
   int drive_pair;
   int keyed_pairs [int];                  // by frame
@@ -659,6 +661,7 @@
     int frame;
     int line;
     int pair;
+    bit window_ramp;
   } video_entry_t;
 
   video_entry_t expected_video [$];
@@ -670,9 +673,23 @@
   bit out_line_open;
   int pairs_checked;
 
+  // WINDOW RAMP PAIRS
+  // The lockstep with release 1.2 leaves out out_data of the pairs that release 1.2 keyed with the ramp in
+  // window blocks. Each interpolated pair's flag is kept by the clock that took it, and the lockstep reads it
+  // LATENCY clocks on, when the pair leaves.
+  localparam int RAMP_CLOCKS = 16;
+  bit window_ramp_taken [RAMP_CLOCKS];
+
+  function automatic bit window_ramp_output();
+    if (pix_cycle < LATENCY)
+      return 0;
+    return window_ramp_taken[(pix_cycle - LATENCY + 1) % RAMP_CLOCKS];
+  endfunction
+
   always @(posedge pix_clk) begin
     video_entry_t entry;
     pix_cycle++;
+    window_ramp_taken[pix_cycle % RAMP_CLOCKS] = 0;
     if (pix_rst_n !== 1'b1) begin
       ignore_through = pix_cycle + 3;
     end else if (checking && interp_valid === 1'b1 && pix_cycle > ignore_through) begin
@@ -684,7 +701,9 @@
       entry.frame = frame_number;
       entry.line = drive_line;
       entry.pair = drive_pair;
+      entry.window_ramp = line_generation == pix_reset_count && drive_window_ramp;
       expected_video.push_back(entry);
+      window_ramp_taken[pix_cycle % RAMP_CLOCKS] = entry.window_ramp;
     end
   end
 
@@ -776,10 +795,16 @@
   int extra_lines;
 
   // OSD WINDOW CHECKS
-  // A run that sets the window states the ENABLE and window that each frame must run with. Pairs inside the
-  // window and at least 3 pixels and lines from its edges must be the mean of both sources at offset 0, even
-  // where the history locks the block to a scroll candidate. Pairs of blocks that neither the window nor the
-  // history protects must pass through.
+  // A run that sets the window states the ENABLE and window that each frame must run with. Every pair of a
+  // window block on a keyed line must be the mean of both sources at offset 0, keyed hard up to the window's
+  // border, even where the history locks the block to a scroll candidate. A block of class 1 outside the
+  // window keeps the ramp toward unprotected neighbours and none toward the window. Pairs of blocks that
+  // neither the window nor the history protects must pass through, and so must lines at and beyond HEIGHT.
+  localparam int LEFT = 0;
+  localparam int RIGHT = 1;
+  localparam int ABOVE = 2;
+  localparam int BELOW = 3;
+
   typedef struct {
     bit enable;
     window_t window;
@@ -789,6 +814,11 @@
   int window_pairs [int];                 // pairs checked at offset 0, by frame
   int window_slot_pairs [int];            // of those, in blocks locked to a scroll candidate
   int window_block_pairs [int];           // by (frame * 128 + row) * 128 + column
+  int border_pairs [int];                 // window pairs within two pixels or lines of an unprotected block
+  bit [3:0] border_sides [int];           // sides on which those unprotected blocks lie, by frame
+  int ramp_pairs [int];                   // pairs of class 1 blocks outside the window keyed with the ramp
+  int beside_window_pairs [int];          // pairs of class 1 blocks outside the window next to it
+  int beyond_pairs [int];                 // pairs of lines at and beyond HEIGHT under the window's columns
 
   function automatic int window_pairs_in(int frame);
     return window_pairs.exists(frame) ? window_pairs[frame] : 0;
@@ -804,61 +834,145 @@
     return window_block_pairs.exists(key) ? window_block_pairs[key] : 0;
   endfunction
 
+  function automatic int border_pairs_in(int frame);
+    return border_pairs.exists(frame) ? border_pairs[frame] : 0;
+  endfunction
+
+  function automatic int ramp_pairs_in(int frame);
+    return ramp_pairs.exists(frame) ? ramp_pairs[frame] : 0;
+  endfunction
+
+  function automatic int beside_window_pairs_in(int frame);
+    return beside_window_pairs.exists(frame) ? beside_window_pairs[frame] : 0;
+  endfunction
+
+  function automatic int beyond_pairs_in(int frame);
+    return beyond_pairs.exists(frame) ? beyond_pairs[frame] : 0;
+  endfunction
+
+  function automatic bit [3:0] border_sides_in(int frame);
+    return border_sides.exists(frame) ? border_sides[frame] : 4'b0000;
+  endfunction
+
   function automatic bit window_holds(window_t window, int row, int column);
     return window.on && row >= int'(window.first_row) && row <= int'(window.last_row) &&
            column >= int'(window.first_column) && column <= int'(window.last_column);
   endfunction
 
-  // Window edges at the picture's edge make no ramp.
-  function automatic bit window_interior(window_t window, int line, int x);
-    int first_row;
-    int last_row;
-    int first_column;
-    int last_column;
-    first_row = window.first_row;
-    last_row = window.last_row;
-    first_column = window.first_column;
-    last_column = window.last_column;
-    if (first_column > 0 && x - 16 * first_column + 1 < 3)
-      return 0;
-    if (last_column < 119 && 16 * last_column + 16 - (x + 1) < 3)
-      return 0;
-    if (first_row > 0 && line - 16 * first_row + 1 < 3)
-      return 0;
-    if (last_row < (frame_height - 1) / 16 && 16 * last_row + 15 - line + 1 < 3)
-      return 0;
-    return 1;
+  function automatic bit block_keyed(frame_plan_t plan, int row, int column);
+    return plan.enable && (window_holds(plan.window, row, column) || model.block_history_protected(row, column));
+  endfunction
+
+  // Distance of pixel x to the nearest unprotected neighbour block, as Key with ramp counts it, and the sides
+  // within two pixels or lines
+  function automatic int open_distance(frame_plan_t plan, int line, int x, output bit [3:0] sides);
+    int row;
+    int column;
+    int last_line;
+    int distance [4];
+    int nearest;
+    row = line / 16;
+    column = x / 16;
+    last_line = 16 * row + 15 < frame_height - 1 ? 16 * row + 15 : frame_height - 1;
+    distance[LEFT] = column > 0 && !block_keyed(plan, row, column - 1) ? x - 16 * column + 1 : 1 << 20;
+    distance[RIGHT] = column < 119 && !block_keyed(plan, row, column + 1) ? 16 * column + 16 - x : 1 << 20;
+    distance[ABOVE] = row > 0 && !block_keyed(plan, row - 1, column) ? line - 16 * row + 1 : 1 << 20;
+    distance[BELOW] = row < (frame_height - 1) / 16 && !block_keyed(plan, row + 1, column) ? last_line - line + 1 : 1 << 20;
+    nearest = 1 << 20;
+    for (int side = 0; side < 4; side++) begin
+      sides[side] = distance[side] <= 2;
+      if (distance[side] < nearest)
+        nearest = distance[side];
+    end
+    return nearest;
+  endfunction
+
+  // Both sources at offset 0, keyed with each pixel's weight in quarters
+  function automatic logic [39:0] keyed_at_zero(int p, int weight_low, int weight_high);
+    logic [39:0] result;
+    int gathered;
+    int weight;
+    for (int i = 0; i < 4; i++) begin
+      gathered = (int'(source_prev[p][10 * i +: 10]) + int'(source_next[p][10 * i +: 10]) + 1) >> 1;
+      weight = i < 2 ? weight_low : weight_high;
+      result[10 * i +: 10] = 10'((weight * gathered + (4 - weight) * int'(line_interp[p][10 * i +: 10]) + 2) >> 2);
+    end
+    return result;
+  endfunction
+
+  function automatic int ramp_weight_of(int distance);
+    return distance == 1 ? 1 : distance == 2 ? 3 : 4;
   endfunction
 
   function automatic void check_window_line(int line);
     frame_plan_t plan;
-    logic [39:0] gathered;
+    logic [39:0] expected;
+    bit [3:0] sides;
+    bit [3:0] sides_high;
     int row;
     int column;
+    int distance_low;
+    int distance_high;
     int key;
     plan = frame_plan[frame_number];
     row = line / 16;
     for (int p = 0; p < PAIRS; p++) begin
       column = p / 8;
-      if (!plan.enable || !window_holds(plan.window, row, column)) begin
-        if ((!plan.enable || !model.block_history_protected(row, column)) && line_expected[p] !== line_interp[p])
-          fail($sformatf("frame %0d line %0d pair %0d: block %0d,%0d keyed %010h outside the window, expected to pass through",
-                         frame_number, line, p, row, column, line_expected[p]));
-      end else if (window_interior(plan.window, line, 2 * p)) begin
-        for (int i = 0; i < 4; i++)
-          gathered[10 * i +: 10] = 10'((int'(source_prev[p][10 * i +: 10]) + int'(source_next[p][10 * i +: 10]) + 1) >> 1);
-        if (line_expected[p] !== gathered)
+      distance_low = open_distance(plan, line, 2 * p, sides);
+      distance_high = open_distance(plan, line, 2 * p + 1, sides_high);
+      sides |= sides_high;
+      if (plan.enable && window_holds(plan.window, row, column)) begin
+        expected = keyed_at_zero(p, 4, 4);
+        if (line_expected[p] !== expected)
           fail($sformatf("frame %0d line %0d pair %0d: window block %0d,%0d keyed %010h, expected %010h from offset 0",
-                         frame_number, line, p, row, column, line_expected[p], gathered));
+                         frame_number, line, p, row, column, line_expected[p], expected));
         key = (frame_number * 128 + row) * 128 + column;
         window_pairs[frame_number] = window_pairs_in(frame_number) + 1;
         window_block_pairs[key] = window_pairs_of(frame_number, row, column) + 1;
         if (model.block_history_protected(row, column) && model.block_byte(row, column)[7:6] >= 2)
           window_slot_pairs[frame_number] = window_slot_pairs_in(frame_number) + 1;
+        if (sides != 0) begin
+          border_pairs[frame_number] = border_pairs_in(frame_number) + 1;
+          border_sides[frame_number] = border_sides_in(frame_number) | sides;
+        end
+        // the lockstep's mask comes from the model, so it must name exactly these pairs
+        if (model.window_ramp_pair(line, p) != (sides != 0))
+          fail($sformatf("frame %0d line %0d pair %0d: the model names the pair of window block %0d,%0d a ramp pair %0d, open sides %b",
+                         frame_number, line, p, row, column, model.window_ramp_pair(line, p), sides));
+      end else if (model.window_ramp_pair(line, p)) begin
+        fail($sformatf("frame %0d line %0d pair %0d: the model names a pair of block %0d,%0d outside the window a ramp pair",
+                       frame_number, line, p, row, column));
+      end else if (plan.enable && model.block_history_protected(row, column) && model.block_byte(row, column)[7:6] == 1) begin
+        expected = keyed_at_zero(p, ramp_weight_of(distance_low), ramp_weight_of(distance_high));
+        if (line_expected[p] !== expected)
+          fail($sformatf("frame %0d line %0d pair %0d: class 1 block %0d,%0d keyed %010h, expected %010h with weights %0d %0d",
+                         frame_number, line, p, row, column, line_expected[p], expected, ramp_weight_of(distance_low),
+                         ramp_weight_of(distance_high)));
+        if (distance_low <= 2 || distance_high <= 2)
+          ramp_pairs[frame_number] = ramp_pairs_in(frame_number) + 1;
+        if ((column > 0 && window_holds(plan.window, row, column - 1) && 2 * p - 16 * column < 2) ||
+            (column < 119 && window_holds(plan.window, row, column + 1) && 16 * column + 14 - 2 * p < 2))
+          beside_window_pairs[frame_number] = beside_window_pairs_in(frame_number) + 1;
+      end else if (!plan.enable || !model.block_history_protected(row, column)) begin
+        if (line_expected[p] !== line_interp[p])
+          fail($sformatf("frame %0d line %0d pair %0d: block %0d,%0d keyed %010h outside the window, expected to pass through",
+                         frame_number, line, p, row, column, line_expected[p]));
       end
     end
   endfunction
 
+  function automatic void check_beyond_line(int line);
+    frame_plan_t plan;
+    plan = frame_plan[frame_number];
+    for (int p = 0; p < PAIRS; p++) begin
+      if (line_window_ramp[p] || line_expected[p] !== line_interp[p])
+        fail($sformatf("frame %0d line %0d pair %0d: keyed %010h at or beyond HEIGHT %0d", frame_number, line, p,
+                       line_expected[p], frame_height));
+      if (plan.window.on && p / 8 >= int'(plan.window.first_column) && p / 8 <= int'(plan.window.last_column))
+        beyond_pairs[frame_number] = beyond_pairs_in(frame_number) + 1;
+    end
+  endfunction
+
   function automatic void prepare_interp_line(int line);
     int keyed;
     scene.interp_line(frame_number, line, source_prev, source_next, line_interp);
@@ -873,11 +987,21 @@
     for (int p = 0; p < PAIRS; p++) begin
       // a line out of step with the source streams passes through
       line_expected[p] = model_live && line != late_line ? model.blend_pair(line, p, line_interp[p]) : line_interp[p];
+      line_window_ramp[p] = model_live && line != late_line && model.window_ramp_pair(line, p);
       if (line_expected[p] !== line_interp[p])
         keyed++;
     end
-    if (model_live && line != late_line && line < frame_height && frame_plan.exists(frame_number))
-      check_window_line(line);
+    if (model_live && line != late_line && frame_plan.exists(frame_number)) begin
+      if (line < frame_height)
+        check_window_line(line);
+      else
+        check_beyond_line(line);
+    end else begin
+      foreach (line_window_ramp[p])
+        if (line_window_ramp[p])
+          fail($sformatf("frame %0d line %0d pair %0d: the model names a ramp pair of a window block in a frame without a window",
+                         frame_number, line, p));
+    end
     if (keyed > 0) begin
       keyed_pairs[frame_number] = keyed_pairs.exists(frame_number) ? keyed_pairs[frame_number] + keyed : keyed;
       keyed_rows[frame_number * 256 + line / 16] =
@@ -958,6 +1082,7 @@
         interp_sof <= interp_line_index == 0 && interp_position == 0;
         interp_sol <= interp_position == 0;
         drive_expected = line_expected[interp_position];
+        drive_window_ramp = line_window_ramp[interp_position];
         drive_line = interp_line_index;
         drive_pair = interp_position;
         if (interp_line_index == frame_height - 1 && interp_position == PAIRS - 1 && model_live) begin
@@ -1285,8 +1410,8 @@
   endtask
 
   // SCENES
-  // The bench runs from the project's root and reads the case files of the ECO's copy.
-  localparam string CASES = "build/eco/src/tests/cases/";
+  // The bench runs from the project's root and reads the case files of the hard key's copy.
+  localparam string CASES = "build/metal/src/tests/cases/";
   localparam logic [31:0] END_OF_WORDS = 32'h3FFF_FFFF;
   logic [31:0] malformed [64];
   int frames;                             // frames of the run
@@ -1404,11 +1529,13 @@
           frame_plan[f] = '{1, settings.window};
       end
 
-      // OSD window of release 1.2 in frames of two block rows, the second of 8 lines. Static text in row 0
-      // from block column 4 to 39 and in row 1 from 100 to 111 locks in frame 0, and a crawl at -5 in row 0
-      // from column 40 to 99 locks to its scroll candidate in frame 2 and is keyed at it from frame 3.
+      // OSD window in frames of two block rows, the second of 8 lines. Static text in row 0 from block column
+      // 4 to 39 and in row 1 from 100 to 111 locks in frame 0, and a crawl at -5 in row 0 from column 40 to 99
+      // locks to its scroll candidate in frame 2 and is keyed at it from frame 3. The window's border meets
+      // unprotected blocks above and to the right in frame 1, above in frame 2, below across the block-row
+      // boundary in frame 3, and to the left, right and above in the last block row in frame 7.
       "osd": begin
-        frames = 7;
+        frames = 8;
         settings.height = 24;
         settings.lock_count = 1;
         settings.density_threshold = 1;
@@ -1435,6 +1562,8 @@
         frame_plan[5] = '{1, window_value(1, 0, 127, 0, 127)};
         // OSD_START alone after the reset, its first row past the last row of OSD_END's reset value
         frame_plan[6] = '{1, window_value(1, 1, 0, 0, 0)};
+        // in the last block row, unprotected on three sides, with two lines beyond HEIGHT
+        frame_plan[7] = '{1, window_value(1, 1, 1, 50, 60)};
         settings.enable = frame_plan[0].enable;
         settings.window = frame_plan[0].window;
 
@@ -1675,6 +1804,7 @@
         prev_source = pair_index;
         next_source = pair_index + 1;
       end
+      "osd": extra_lines = frame_number == 7 ? 2 : 0;
       "config": begin
         // ALIGN_ERROR from a marker after frame 2's status word and from a late line in frame 3
         if (frame_number == 2)
@@ -1799,7 +1929,7 @@
             settings.enable = 1;
             addresses = '{2};
           end
-          3, 5: addresses = '{5, 6};
+          3, 5, 7: addresses = '{5, 6};
           4, 6: addresses = '{5};
           default: ;
         endcase
@@ -1949,15 +2079,34 @@
             require(keyed_frame(0) == 0, "nothing keyed with ENABLE 0 and the window on");
             require(model.status_config_error() == 1, "the packets with address 7 and with HEIGHT 0 set CONFIG_ERROR");
           end
-          1: require(window_pairs_of(1, 1, 0) > 0, "block 1,0 keyed, from OSD_END taken just before the sof");
-          2: require(window_pairs_of(2, 1, 110) > 0 && window_pairs_of(2, 1, 119) > 0,
-                     "the last block row keyed from column 110 to 119, from the packet just after the sof before");
-          3: require(window_slot_pairs_in(3) > 0 && window_pairs_of(3, 0, 20) > 0,
-                     "window blocks of the static text and of the crawl locked to its slot keyed at offset 0");
-          4: require(window_pairs_in(4) == 0 && keyed_in(4, 0) > 0, "the crawl keyed from its history once the window is off");
+          1: begin
+            require(window_pairs_of(1, 1, 0) > 0, "block 1,0 keyed, from OSD_END taken just before the sof");
+            require(border_sides_in(1) == (1 << ABOVE | 1 << RIGHT),
+                    "block 1,0 keyed hard toward the unprotected blocks above and to the right alone");
+          end
+          2: begin
+            require(window_pairs_of(2, 1, 110) > 0 && window_pairs_of(2, 1, 119) > 0,
+                    "the last block row keyed from column 110 to 119, from the packet just after the sof before");
+            require(border_sides_in(2) == 1 << ABOVE && beside_window_pairs_in(2) > 0,
+                    "the window keyed hard toward the unprotected row above, the static text beside it without a ramp");
+          end
+          3: begin
+            require(window_slot_pairs_in(3) > 0 && window_pairs_of(3, 0, 20) > 0,
+                    "window blocks of the static text and of the crawl locked to its slot keyed at offset 0");
+            require(border_sides_in(3) == 1 << BELOW && beside_window_pairs_in(3) > 0 && ramp_pairs_in(3) > 0,
+                    "the window keyed hard across the block-row boundary, the static text's ramp kept elsewhere");
+          end
+          4: require(window_pairs_in(4) == 0 && keyed_in(4, 0) > 0 && ramp_pairs_in(4) > 0,
+                     "the crawl keyed from its history once the window is off, the static text with its ramp");
           5: require(window_pairs_in(5) >= 20 * PAIRS && window_slot_pairs_in(5) > 0 && pix_reset_count == 1,
                      "every pair of the whole-frame window keyed at offset 0 up to the reset");
           6: require(keyed_frame(6) == 0, "a window whose first row lies past its last keys nothing after the reset");
+          7: begin
+            require(window_pairs_of(7, 1, 50) > 0 && window_pairs_of(7, 1, 60) > 0, "blocks 1,50 to 1,60 keyed");
+            require(border_sides_in(7) == (1 << LEFT | 1 << RIGHT | 1 << ABOVE),
+                    "the window keyed hard toward unprotected blocks on the left, the right and above");
+            require(beyond_pairs_in(7) == 2 * 88, "two lines beyond HEIGHT under the window passed through");
+          end
           default: ;
         endcase
       end
@@ -1990,6 +2139,7 @@
       "workload": begin
         require(keyed_frame(2) > 3000, "workload keys static text in its last frame");
         require(window_pairs_of(2, 2, 119) > 0, "the OSD window keyed in the last frame, out to block 2,119");
+        require(border_pairs_in(2) > 0, "the OSD window keyed hard up to its border in the last frame");
         $display("FIGURE line_clocks %0d", line_clocks_max);
         $display("FIGURE latency_clocks %0d", latency_max);
       end
@@ -2041,6 +2191,10 @@
              model.statistics_slot_valid(2), model.statistics_slot_vector(2), model.blend_slot_valid(1),
              model.blend_slot_vector(1), model.blend_slot_valid(2), model.blend_slot_vector(2),
              model.status_config_error(), model.status_align_error(), model.status_drops());
+    if (frame_plan.exists(done))
+      $display("frame %0d: window %0d pairs, %0d at its border (sides %b), class 1 ramp %0d pairs, %0d beside the window",
+               done, window_pairs_in(done), border_pairs_in(done), border_sides_in(done), ramp_pairs_in(done),
+               beside_window_pairs_in(done));
   endfunction
 
   // START STATES
@@ -2228,6 +2382,7 @@
     frame_t = 0;
     frame_height = 0;
     drive_expected = '0;
+    drive_window_ramp = 0;
     drive_line = 0;
     drive_pair = 0;
     ignore_through = 0;
--- a/tb/lockstep/txp.sv
+++ b/tb/lockstep/txp.sv
@@ -1,4 +1,4 @@
-// Current RTL and release 1.0 in lockstep, compared at every output on every clock.
+// Hard-key RTL and release 1.2 in lockstep, compared at every output on every clock.
 module txp #(
   parameter int SCROLL_CANDIDATES = 2
 ) (
@@ -102,15 +102,51 @@
     end
   end
 
+  // WINDOW RAMP PAIRS
+  // The hard key differs from release 1.2 by design in out_data of the pairs
+  // that the bench's model names as ramp pairs of window blocks, and the
+  // model checks them on the hard-key copy. out_data is left out on those
+  // pairs, and after them while out_valid is low and both copies still hold
+  // the pair, since the output register holds its last pair in blanking.
+  logic            ramp_masked;
+  logic            ramp_held;
+  logic [39:0]     ramp_next_data;
+  logic [39:0]     ramp_release_data;
+  logic [39:0]     compared_data;
+  longint unsigned ramp_pairs;
+  longint unsigned ramp_pairs_differing;
+
+  initial begin
+    ramp_held            = 1'b0;
+    ramp_pairs           = 0;
+    ramp_pairs_differing = 0;
+  end
+
   always @(negedge pix_clk) begin
     if (pix_running) begin
       pix_compared <= pix_compared + 1;
-      if ({out_data, out_valid, out_sof, out_sol, scan_out} !== {release_out_data, release_out_valid, release_out_sof, release_out_sol, release_scan_out}) begin
-        $display("LOCKSTEP MISMATCH at %0t on pix_clk: out %h %b%b%b scan %h, release 1.0 out %h %b%b%b scan %h", $time,
+      if (out_valid === 1'b1) begin
+        ramp_masked = txp_tb.window_ramp_output();
+        if (ramp_masked) begin
+          ramp_pairs++;
+          if (out_data !== release_out_data)
+            ramp_pairs_differing++;
+        end
+      end else begin
+        ramp_masked = ramp_held && out_data === ramp_next_data && release_out_data === ramp_release_data;
+      end
+      ramp_held         = ramp_masked;
+      ramp_next_data    = out_data;
+      ramp_release_data = release_out_data;
+      compared_data     = ramp_masked ? release_out_data : out_data;
+      if ({compared_data, out_valid, out_sof, out_sol, scan_out} !== {release_out_data, release_out_valid, release_out_sof, release_out_sol, release_scan_out}) begin
+        $display("LOCKSTEP MISMATCH at %0t on pix_clk: out %h %b%b%b scan %h, release 1.2 out %h %b%b%b scan %h", $time,
           out_data, out_valid, out_sof, out_sol, scan_out,
           release_out_data, release_out_valid, release_out_sof, release_out_sol, release_scan_out);
         $fatal(1, "LOCKSTEP FAIL");
       end
+    end else begin
+      ramp_held = 1'b0;
     end
   end
 
@@ -118,7 +154,7 @@
     if (me_running) begin
       me_compared <= me_compared + 1;
       if ({vec_in_ready, vec_out_data, vec_out_valid} !== {release_vec_in_ready, release_vec_out_data, release_vec_out_valid}) begin
-        $display("LOCKSTEP MISMATCH at %0t on me_clk: ready %b out %h %b, release 1.0 ready %b out %h %b", $time,
+        $display("LOCKSTEP MISMATCH at %0t on me_clk: ready %b out %h %b, release 1.2 ready %b out %h %b", $time,
           vec_in_ready, vec_out_data, vec_out_valid, release_vec_in_ready, release_vec_out_data, release_vec_out_valid);
         $fatal(1, "LOCKSTEP FAIL");
       end
@@ -126,7 +162,8 @@
   end
 
   final begin
-    $display("LOCKSTEP %0d pix_clk and %0d me_clk edges compared with release 1.0", pix_compared, me_compared);
+    $display("LOCKSTEP %0d pix_clk and %0d me_clk edges compared with release 1.2, out_data left out on %0d window ramp pairs (%0d differing)",
+      pix_compared, me_compared, ramp_pairs, ramp_pairs_differing);
   end
 
 endmodule
