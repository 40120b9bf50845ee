--- a/tb/txp_tb.sv
+++ b/tb/txp_tb.sv
@@ -143,6 +143,14 @@
   bit settings_lost;                      // configuration back at its defaults
 
   // CONFIGURATION MIRROR
+  typedef struct packed {
+    bit       on;                         // OSD_ENABLE
+    bit [6:0] first_row;
+    bit [6:0] last_row;
+    bit [6:0] first_column;
+    bit [6:0] last_column;
+  } window_t;
+
   typedef struct {
     int height;
     int sad_threshold;
@@ -154,6 +162,7 @@
     int phase;
     bit new_pair;
     int min_bin;
+    window_t window;
   } settings_t;
 
   settings_t settings;
@@ -170,6 +179,7 @@
     value.phase = 0;
     value.new_pair = 0;
     value.min_bin = 8;
+    value.window = '0;
     return value;
   endfunction
 
@@ -181,6 +191,22 @@
     return {2'b10, 6'(address), 24'(value)};
   endfunction
 
+  function automatic window_t window_value(bit on, int first_row, int last_row, int first_column, int last_column);
+    window_t value;
+    value.on = on;
+    value.first_row = first_row;
+    value.last_row = last_row;
+    value.first_column = first_column;
+    value.last_column = last_column;
+    return value;
+  endfunction
+
+  function automatic logic [31:0] window_word(int address, window_t window);
+    if (address == 5)
+      return data_word(5, int'(window.first_column) | int'(window.first_row) << 8 | int'(window.on) << 16);
+    return data_word(6, int'(window.last_column) | int'(window.last_row) << 8);
+  endfunction
+
   function automatic logic [31:0] register_word(int address, bit clear_status = 0);
     case (address)
       0: return data_word(0, settings.height);
@@ -188,6 +214,7 @@
       2: return data_word(2, settings.lock_count | settings.density_threshold << 3 |
                               int'(settings.enable) << 6 | int'(settings.cadence) << 7);
       3: return data_word(3, settings.phase | int'(settings.new_pair) << 6);
+      5, 6: return window_word(address, settings.window);
       default: return data_word(4, settings.min_bin | int'(clear_status) << 16);
     endcase
   endfunction
@@ -214,8 +241,20 @@
       send(register_word(addresses[i], clear_status));
   endfunction
 
+  // The window registers join the whole set only once a run has set them, so that the other runs send the
+  // packets of release 1.1.
+  function automatic void all_registers(output int addresses [$]);
+    addresses = '{0, 1, 2, 3, 4};
+    if (settings.window != default_settings().window) begin
+      addresses.push_back(5);
+      addresses.push_back(6);
+    end
+  endfunction
+
   function automatic void send_settings();
-    send_packet('{0, 1, 2, 3, 4});
+    int addresses [$];
+    all_registers(addresses);
+    send_packet(addresses);
   endfunction
 
   function automatic bit sender_idle();
@@ -736,6 +775,90 @@
   int blank_min;
   int extra_lines;
 
+  // OSD WINDOW CHECKS
+  // A run that sets the window states the ENABLE and window that each frame must run with. Pairs inside the
+  // window and at least 3 pixels and lines from its edges must be the mean of both sources at offset 0, even
+  // where the history locks the block to a scroll candidate. Pairs of blocks that neither the window nor the
+  // history protects must pass through.
+  typedef struct {
+    bit enable;
+    window_t window;
+  } frame_plan_t;
+
+  frame_plan_t frame_plan [int];          // by frame
+  int window_pairs [int];                 // pairs checked at offset 0, by frame
+  int window_slot_pairs [int];            // of those, in blocks locked to a scroll candidate
+  int window_block_pairs [int];           // by (frame * 128 + row) * 128 + column
+
+  function automatic int window_pairs_in(int frame);
+    return window_pairs.exists(frame) ? window_pairs[frame] : 0;
+  endfunction
+
+  function automatic int window_slot_pairs_in(int frame);
+    return window_slot_pairs.exists(frame) ? window_slot_pairs[frame] : 0;
+  endfunction
+
+  function automatic int window_pairs_of(int frame, int row, int column);
+    int key;
+    key = (frame * 128 + row) * 128 + column;
+    return window_block_pairs.exists(key) ? window_block_pairs[key] : 0;
+  endfunction
+
+  function automatic bit window_holds(window_t window, int row, int column);
+    return window.on && row >= int'(window.first_row) && row <= int'(window.last_row) &&
+           column >= int'(window.first_column) && column <= int'(window.last_column);
+  endfunction
+
+  // Window edges at the picture's edge make no ramp.
+  function automatic bit window_interior(window_t window, int line, int x);
+    int first_row;
+    int last_row;
+    int first_column;
+    int last_column;
+    first_row = window.first_row;
+    last_row = window.last_row;
+    first_column = window.first_column;
+    last_column = window.last_column;
+    if (first_column > 0 && x - 16 * first_column + 1 < 3)
+      return 0;
+    if (last_column < 119 && 16 * last_column + 16 - (x + 1) < 3)
+      return 0;
+    if (first_row > 0 && line - 16 * first_row + 1 < 3)
+      return 0;
+    if (last_row < (frame_height - 1) / 16 && 16 * last_row + 15 - line + 1 < 3)
+      return 0;
+    return 1;
+  endfunction
+
+  function automatic void check_window_line(int line);
+    frame_plan_t plan;
+    logic [39:0] gathered;
+    int row;
+    int column;
+    int key;
+    plan = frame_plan[frame_number];
+    row = line / 16;
+    for (int p = 0; p < PAIRS; p++) begin
+      column = p / 8;
+      if (!plan.enable || !window_holds(plan.window, row, column)) begin
+        if ((!plan.enable || !model.block_history_protected(row, column)) && line_expected[p] !== line_interp[p])
+          fail($sformatf("frame %0d line %0d pair %0d: block %0d,%0d keyed %010h outside the window, expected to pass through",
+                         frame_number, line, p, row, column, line_expected[p]));
+      end else if (window_interior(plan.window, line, 2 * p)) begin
+        for (int i = 0; i < 4; i++)
+          gathered[10 * i +: 10] = 10'((int'(source_prev[p][10 * i +: 10]) + int'(source_next[p][10 * i +: 10]) + 1) >> 1);
+        if (line_expected[p] !== gathered)
+          fail($sformatf("frame %0d line %0d pair %0d: window block %0d,%0d keyed %010h, expected %010h from offset 0",
+                         frame_number, line, p, row, column, line_expected[p], gathered));
+        key = (frame_number * 128 + row) * 128 + column;
+        window_pairs[frame_number] = window_pairs_in(frame_number) + 1;
+        window_block_pairs[key] = window_pairs_of(frame_number, row, column) + 1;
+        if (model.block_history_protected(row, column) && model.block_byte(row, column)[7:6] >= 2)
+          window_slot_pairs[frame_number] = window_slot_pairs_in(frame_number) + 1;
+      end
+    end
+  endfunction
+
   function automatic void prepare_interp_line(int line);
     int keyed;
     scene.interp_line(frame_number, line, source_prev, source_next, line_interp);
@@ -753,6 +876,8 @@
       if (line_expected[p] !== line_interp[p])
         keyed++;
     end
+    if (model_live && line != late_line && line < frame_height && frame_plan.exists(frame_number))
+      check_window_line(line);
     if (keyed > 0) begin
       keyed_pairs[frame_number] = keyed_pairs.exists(frame_number) ? keyed_pairs[frame_number] + keyed : keyed;
       keyed_rows[frame_number * 256 + line / 16] =
@@ -969,16 +1094,20 @@
   endtask
 
   function automatic void first_words_of_settings(output logic [31:0] words [$]);
+    int addresses [$];
+    all_registers(addresses);
     words.delete();
-    words.push_back(header_word(5));
-    for (int a = 0; a < 5; a++)
-      words.push_back(register_word(a));
+    words.push_back(header_word(addresses.size()));
+    foreach (addresses[i])
+      words.push_back(register_word(addresses[i]));
   endfunction
 
   // First words after a reset: the whole register set after a pix_clk reset, else CONTROL, whose ENABLE
   // toggles where the next frame is to show that the first word arrived
   function automatic void reset_words(bit pix, bit me, output logic [31:0] words [$]);
     if (pix) begin
+      // pix_rst_n clears the window, and the first words leave it so, for a later frame to show
+      settings.window = default_settings().window;
       first_words_of_settings(words);
       settings_lost = 0;
     end else begin
@@ -1156,6 +1285,8 @@
   endtask
 
   // SCENES
+  // The bench runs from the project's root and reads the case files of the ECO's copy.
+  localparam string CASES = "build/eco/src/tests/cases/";
   localparam logic [31:0] END_OF_WORDS = 32'h3FFF_FFFF;
   logic [31:0] malformed [64];
   int frames;                             // frames of the run
@@ -1168,8 +1299,8 @@
   function automatic void load_scene_data();
     bit [7:0] font [GLYPHS * GLYPH_ROWS];
     bit [LOGO_WIDTH-1:0] logo [LOGO_ROWS];
-    $readmemb("tests/cases/font_8x12.bin", font);
-    $readmemb("tests/cases/logo_48x16.bin", logo);
+    $readmemb({CASES, "font_8x12.bin"}, font);
+    $readmemb({CASES, "logo_48x16.bin"}, logo);
     scene.font = font;
     scene.logo = logo;
   endfunction
@@ -1244,6 +1375,7 @@
 
   function automatic void setup_test();
     layer_t layer;
+    int addresses [$];
     frames = 4;
     case (test)
       "workload": begin
@@ -1266,6 +1398,55 @@
         scene.add(layer);
         scene.add(scene.logo_at(64, 0));
         scene.add(scene.logo_at(1800, 24));
+        // an OSD menu over the lower crawl and the last block row, out to column 119
+        settings.window = window_value(1, 1, 2, 96, 119);
+        for (int f = 0; f < frames; f++)
+          frame_plan[f] = '{1, settings.window};
+      end
+
+      // OSD window of release 1.2 in frames of two block rows, the second of 8 lines. Static text in row 0
+      // from block column 4 to 39 and in row 1 from 100 to 111 locks in frame 0, and a crawl at -5 in row 0
+      // from column 40 to 99 locks to its scroll candidate in frame 2 and is keyed at it from frame 3.
+      "osd": begin
+        frames = 7;
+        settings.height = 24;
+        settings.lock_count = 1;
+        settings.density_threshold = 1;
+        settings.phase = 32;
+        ticker_speed[0] = -5;
+        scene.background_speed = 5;
+        scene.add(scene.text_band(64, 0, 576, 16, 0, 131));
+        scene.add(scene.text_band(640, 0, 960, 16, ticker_speed[0], 132));
+        layer = scene.text_band(1600, 16, 192, 8, 0, 133);
+        layer.pitch = 8;
+        scene.add(layer);
+
+        // rows 1 on, past the frame's edges, with ENABLE 0
+        frame_plan[0] = '{0, window_value(1, 1, 127, 0, 127)};
+        // block 1,0 alone, beside unprotected blocks, from the first line of its row
+        frame_plan[1] = '{1, window_value(1, 1, 1, 0, 0)};
+        // last block row past column 119, beside the static text on its left
+        frame_plan[2] = '{1, window_value(1, 1, 127, 110, 127)};
+        // over the static text and the locked crawl, with both beside it
+        frame_plan[3] = '{1, window_value(1, 0, 0, 20, 69)};
+        // turned off
+        frame_plan[4] = '{1, window_value(0, 0, 0, 20, 69)};
+        // whole frame past its edges, and pix_rst_n in line 20
+        frame_plan[5] = '{1, window_value(1, 0, 127, 0, 127)};
+        // OSD_START alone after the reset, its first row past the last row of OSD_END's reset value
+        frame_plan[6] = '{1, window_value(1, 1, 0, 0, 0)};
+        settings.enable = frame_plan[0].enable;
+        settings.window = frame_plan[0].window;
+
+        // OSD_END alone for frame 1, taken 100 clocks before the blanking's shortest end, so that the sof
+        // follows it by LINK_GUARD clocks
+        add_action(ACTION_WORD, 0, (settings.height - 1) * 1000 + PAIRS - 1 + 1900, header_word(1));
+        add_action(ACTION_WORD, 0, (settings.height - 1) * 1000 + PAIRS - 1 + 1900, window_word(6, frame_plan[1].window));
+        // both registers just after the sof of frame 1, so for frame 2
+        add_action(ACTION_WORD, 1, 0, header_word(2));
+        add_action(ACTION_WORD, 1, 0, window_word(5, frame_plan[2].window));
+        add_action(ACTION_WORD, 1, 0, window_word(6, frame_plan[2].window));
+        add_action(ACTION_RESET, 5, 20 * 1000 + 300, .pix(1), .length_ns(300.0));
       end
 
       // Last block row never classified: static text in the bottom row of 8 lines at HEIGHT 40
@@ -1467,8 +1648,10 @@
 
       default: fail($sformatf("unknown test %s", test));
     endcase
-    if (test != "config")
-      send_changed_settings('{0, 1, 2, 3, 4});
+    if (test != "config") begin
+      all_registers(addresses);
+      send_changed_settings(addresses);
+    end
   endfunction
 
   // FRAME PLAN
@@ -1572,7 +1755,7 @@
       "config": begin
         if (next_frame == 1) begin
           // malformed packets, then a truncated packet followed by the ticker's vectors
-          $readmemh("tests/cases/malformed_packets.hex", malformed);
+          $readmemh({CASES, "malformed_packets.hex"}, malformed);
           foreach (malformed[i])
             if (malformed[i] != END_OF_WORDS)
               send(malformed[i]);
@@ -1598,6 +1781,30 @@
           ticker_vectors(52, 64, 111, ticker_speed[0]);
       end
 
+      // The window of frames 1 and 2 is sent by the timed actions.
+      "osd": begin
+        ticker_vectors(0, 40, 99, ticker_speed[0]);
+        if (next_frame < frames)
+          settings.window = frame_plan[next_frame].window;
+        case (next_frame)
+          1: begin
+            // dropped whole, with the window start that each carries, for a word of address 7 and for a
+            // HEIGHT of 0
+            send(header_word(2));
+            send(window_word(5, window_value(1, 5, 0, 5, 0)));
+            send(data_word(7, 0));
+            send(header_word(2));
+            send(window_word(5, window_value(1, 5, 0, 5, 0)));
+            send(data_word(0, 0));
+            settings.enable = 1;
+            addresses = '{2};
+          end
+          3, 5: addresses = '{5, 6};
+          4, 6: addresses = '{5};
+          default: ;
+        endcase
+      end
+
       "reset_alone", "reset_min": begin
         send_idempotent(random_range(STREAM_TEST, 10, 16));
         if (test == "reset_alone" && next_frame == 5)
@@ -1736,6 +1943,24 @@
                     model.history_byte(52, c)[7:6] == 2, $sformatf("block %0d of the crawl in row 52 locked to slot 1", c));
         end
       end
+      "osd": begin
+        case (done)
+          0: begin
+            require(keyed_frame(0) == 0, "nothing keyed with ENABLE 0 and the window on");
+            require(model.status_config_error() == 1, "the packets with address 7 and with HEIGHT 0 set CONFIG_ERROR");
+          end
+          1: require(window_pairs_of(1, 1, 0) > 0, "block 1,0 keyed, from OSD_END taken just before the sof");
+          2: require(window_pairs_of(2, 1, 110) > 0 && window_pairs_of(2, 1, 119) > 0,
+                     "the last block row keyed from column 110 to 119, from the packet just after the sof before");
+          3: require(window_slot_pairs_in(3) > 0 && window_pairs_of(3, 0, 20) > 0,
+                     "window blocks of the static text and of the crawl locked to its slot keyed at offset 0");
+          4: require(window_pairs_in(4) == 0 && keyed_in(4, 0) > 0, "the crawl keyed from its history once the window is off");
+          5: require(window_pairs_in(5) >= 20 * PAIRS && window_slot_pairs_in(5) > 0 && pix_reset_count == 1,
+                     "every pair of the whole-frame window keyed at offset 0 up to the reset");
+          6: require(keyed_frame(6) == 0, "a window whose first row lies past its last keys nothing after the reset");
+          default: ;
+        endcase
+      end
       "menu": begin
         if (done == 3) begin
           require(model.statistics_slot_valid(1) && model.statistics_slot_vector(1) == ticker_speed[0],
@@ -1764,6 +1989,7 @@
     case (test)
       "workload": begin
         require(keyed_frame(2) > 3000, "workload keys static text in its last frame");
+        require(window_pairs_of(2, 2, 119) > 0, "the OSD window keyed in the last frame, out to block 2,119");
         $display("FIGURE line_clocks %0d", line_clocks_max);
         $display("FIGURE latency_clocks %0d", latency_max);
       end
