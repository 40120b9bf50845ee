--- a/tb/txp_tb.sv
+++ b/tb/txp_tb.sv
@@ -17,11 +17,13 @@
   localparam int REOPEN_ME_EDGES = 3;     // me_clk edges after that to vec_in_ready
   localparam real SYNC_WINDOW_NS = 0.5;   // a pix_clk edge this close before a me_clk edge may miss it
   localparam int RESET_MIN_NS = 128;      // 16 me_clk cycles
+  localparam real CLOSE_NS = 3.6;         // t_R + 3.6 ns from a reset pin's fall, t_R 0 without delays
   localparam int STALE_AGE = 1600;        // clocks from the model's word to the block's, at most
 
   // PORTS
-  // Clocks and resets start at known levels, so that a random start of the bench's own variables makes no
-  // clock or reset edge at time zero.
+  // Clocks, resets and the test ports start at known levels, so that a random start of the bench's own
+  // variables makes no clock or reset edge at time zero. test_mode selects the reset pins in place of the
+  // synchronizers, so a random start of it would reset the block at time zero.
   logic        pix_clk = 1'b0;
   logic        pix_rst_n = 1'b1;
   logic [39:0] src_prev_data;
@@ -48,8 +50,8 @@
   logic [31:0] vec_out_data;
   logic        vec_out_valid;
   logic        vec_out_ready;
-  logic        scan_en;
-  logic        test_mode;
+  logic        scan_en = 1'b0;
+  logic        test_mode = 1'b0;
   logic [7:0]  scan_in;
   logic [7:0]  scan_out;
 
@@ -99,9 +101,10 @@
   int failures;
   bit verbose;
 
-  function automatic void fail(string message);
+  // A named fault is printed however many checks have failed before it.
+  function automatic void fail(string message, bit named = 0);
     failures++;
-    if (failures <= 50)
+    if (failures <= 50 || named)
       $display("[%0.1f ns] FAIL %s", $realtime, message);
   endfunction
 
@@ -141,6 +144,10 @@
   int opening_me_edges;                   // me_clk edges since then, -1 when not counting
   bit opening_late;                       // that edge came within SYNC_WINDOW_NS of a me_clk edge
   bit settings_lost;                      // configuration back at its defaults
+  realtime pix_fall_time;
+  realtime me_fall_time;
+  bit keep_offering;                      // the sender goes on offering words through a reset
+  bit cut_reset;                          // me_rst_n behind a packet whose outcome the next frame shows
 
   // CONFIGURATION MIRROR
   typedef struct packed {
@@ -270,6 +277,10 @@
   bit packet_was_open;
   txp_config_t staged;
   bit link_scramble;                      // random link inputs before the first reset
+  logic [31:0] watched_word;              // a word whose acceptance a test waits for
+  bit watch_armed;
+  bit watch_hit;
+  realtime watch_time;
 
   // The sender takes the word and offers the next one at the same rising edge, with nonblocking stores,
   // so that every reader in that time step sees the word that the block sampled.
@@ -279,6 +290,11 @@
       offer_taken = 1;
       inbound_accepted++;
       last_accept_cycle = pix_cycle;
+      if (watch_armed && vec_in_data === watched_word) begin
+        watch_armed = 0;
+        watch_hit = 1;
+        watch_time = $realtime;
+      end
       if (!link_lost && checking) begin
         packet_was_open = model.packet_open;
         model.link_word(vec_in_data);
@@ -328,6 +344,19 @@
       endcase
   end
 
+  // What the block itself did, by frame * 256 + block row
+  int block_keyed_rows [int];             // output pairs that differ from the interpolated pair
+  int slot_word_rows [int];               // locked words of class 2 or 3 received
+  logic [31:0] first_slot_word [int];
+
+  function automatic int block_keyed_in(int frame, int row);
+    return block_keyed_rows.exists(frame * 256 + row) ? block_keyed_rows[frame * 256 + row] : 0;
+  endfunction
+
+  function automatic int slot_words_in(int frame, int row);
+    return slot_word_rows.exists(frame * 256 + row) ? slot_word_rows[frame * 256 + row] : 0;
+  endfunction
+
   // OUTBOUND SCOREBOARD
   // Received words are matched in order against the model's words. A locked word may be missing only
   // where drops are allowed, and every missing one is a drop that the next status word must count.
@@ -411,6 +440,9 @@
   // because the block may send a word before the testbench has called the model for it.
   localparam int WORD_WAIT = 2000;
   logic [31:0] received_words [$];
+  bit config_error_frames [int];          // frames in which a status word with CONFIG_ERROR was received
+  int first_frame_counted;                // locked words of frame 0 with a count above 1
+  logic [31:0] first_frame_counted_word;
   longint received_cycles [$];
 
   function automatic void receive_word(logic [31:0] word);
@@ -423,6 +455,18 @@
       $display("[%0.1f ns] received %s", $realtime, describe_word(word));
     if (word[31:30] == 2'b11)
       check_status_time();
+    if (word[31:30] == 2'b11 && word[29])
+      config_error_frames[frame_number] = 1;
+    if (word[31:30] == 2'b10 && frame_number == 0 && word[5:3] > 1) begin
+      if (first_frame_counted == 0)
+        first_frame_counted_word = word;
+      first_frame_counted++;
+    end
+    if (word[31:30] == 2'b10 && word[7:6] >= 2) begin
+      if (!first_slot_word.exists(frame_number * 256 + word[29:23]))
+        first_slot_word[frame_number * 256 + word[29:23]] = word;
+      slot_word_rows[frame_number * 256 + word[29:23]] = slot_words_in(frame_number, word[29:23]) + 1;
+    end
     received_words.push_back(word);
     received_cycles.push_back(pix_cycle);
     match_received();
@@ -545,6 +589,17 @@
   endfunction
 
   // LINK CHECKS
+  bit me_closed;
+  bit pix_closed;
+  bit named_link_faults;                  // runs about the reset of the link print every word taken in reset
+  int offered_in_reset;                   // me_clk edges with a word kept offered from CLOSE_NS after a pin fell
+
+  always @(negedge pix_rst_n)
+    pix_fall_time = $realtime;
+
+  always @(negedge me_rst_n)
+    me_fall_time = $realtime;
+
   always @(posedge me_clk) begin
     if (pix_rst_n !== 1'b1)
       pix_low_edges++;
@@ -555,10 +610,18 @@
       if ($isunknown(vec_in_ready) || $isunknown(vec_out_valid))
         fail($sformatf("link handshake unknown: vec_in_ready %b vec_out_valid %b", vec_in_ready, vec_out_valid));
 
-      // closed during either reset; pix_rst_n reaches the me_clk side through two flops and a register
-      if ((me_rst_n !== 1'b1 || pix_low_edges >= 4) && (vec_in_ready !== 1'b0 || vec_out_valid !== 1'b0))
-        fail($sformatf("link open during reset: vec_in_ready %b vec_out_valid %b (me_rst_n %b pix_rst_n %b)",
-                       vec_in_ready, vec_out_valid, me_rst_n, pix_rst_n));
+      // No word is taken from CLOSE_NS after either pin falls. vec_out_valid follows pix_rst_n through two
+      // flops and a register, so it may stay high for three edges.
+      me_closed = me_rst_n !== 1'b1 && $realtime - me_fall_time >= CLOSE_NS;
+      pix_closed = pix_rst_n !== 1'b1 && $realtime - pix_fall_time >= CLOSE_NS;
+      if ((me_closed || pix_closed) && keep_offering && vec_in_valid === 1'b1)
+        offered_in_reset++;
+      if ((me_closed || pix_closed) && vec_in_ready !== 1'b0)
+        fail($sformatf("%s %0.2f ns after %s fell: vec_in_ready %b", vec_in_valid === 1'b1 ?
+                       $sformatf("word %08h taken", vec_in_data) : "link ready", me_closed ? $realtime - me_fall_time :
+                       $realtime - pix_fall_time, me_closed ? "me_rst_n" : "pix_rst_n", vec_in_ready), named_link_faults);
+      if ((me_closed || pix_low_edges >= 4) && vec_out_valid !== 1'b0)
+        fail($sformatf("vec_out_valid %b during reset (me_rst_n %b pix_rst_n %b)", vec_out_valid, me_rst_n, pix_rst_n));
 
       // reopened after both resets
       if (reopen_wait && me_rst_n === 1'b1 && pix_rst_n === 1'b1) begin
@@ -602,6 +665,11 @@
     end
   end
 
+  always @(posedge me_clk)
+    if (checking && release_pix_edges >= 0 && (vec_in_ready !== 1'b0 || vec_out_valid !== 1'b0))
+      fail($sformatf("link open %0d pix_clk edges after the later reset ended, before its reopening edge (vec_in_ready %b vec_out_valid %b)",
+                     release_pix_edges, vec_in_ready, vec_out_valid), named_link_faults);
+
   always @(posedge pix_clk) begin
     if (release_pix_edges >= 0) begin
       release_pix_edges++;
@@ -662,6 +730,7 @@
     int line;
     int pair;
     bit window_ramp;
+    bit either;                           // ENABLE of this frame may be the one before a cut packet
   } video_entry_t;
 
   video_entry_t expected_video [$];
@@ -673,6 +742,21 @@
   bit out_line_open;
   int pairs_checked;
 
+  // ENABLE AFTER A CUT PACKET
+  // A packet whose last word meets me_rst_n turns ENABLE on or is lost whole, so each pair of the next frame
+  // is either the model's or the interpolated pair, and all pairs of the frame must agree.
+  bit either_frames [int];
+  int enable_on_pairs [int];
+  int enable_off_pairs [int];
+
+  function automatic int enable_on_in(int frame);
+    return enable_on_pairs.exists(frame) ? enable_on_pairs[frame] : 0;
+  endfunction
+
+  function automatic int enable_off_in(int frame);
+    return enable_off_pairs.exists(frame) ? enable_off_pairs[frame] : 0;
+  endfunction
+
   // WINDOW RAMP PAIRS
   // The lockstep with release 1.2 leaves out out_data of the pairs that release 1.2 keyed with the ramp in
   // window blocks. Each interpolated pair's flag is kept by the clock that took it, and the lockstep reads it
@@ -702,6 +786,7 @@
       entry.line = drive_line;
       entry.pair = drive_pair;
       entry.window_ramp = line_generation == pix_reset_count && drive_window_ramp;
+      entry.either = either_frames.exists(frame_number) && line_generation == pix_reset_count;
       expected_video.push_back(entry);
       window_ramp_taken[pix_cycle % RAMP_CLOCKS] = entry.window_ramp;
     end
@@ -736,7 +821,14 @@
           if (latency != LATENCY)
             fail($sformatf("frame %0d line %0d pair %0d: latency %0d clocks, expected %0d", entry.frame, entry.line,
                            entry.pair, latency, LATENCY));
-          if (out_data !== entry.expected)
+          if (out_data !== entry.interp)
+            block_keyed_rows[entry.frame * 256 + entry.line / 16] = block_keyed_in(entry.frame, entry.line / 16) + 1;
+          if (entry.either && entry.expected !== entry.interp)
+            if (out_data === entry.expected)
+              enable_on_pairs[entry.frame] = enable_on_in(entry.frame) + 1;
+            else if (out_data === entry.interp)
+              enable_off_pairs[entry.frame] = enable_off_in(entry.frame) + 1;
+          if (out_data !== entry.expected && !(entry.either && out_data === entry.interp))
             fail($sformatf("frame %0d line %0d pair %0d: out_data %010h expected %010h (interpolated %010h, block %s)",
                            entry.frame, entry.line, entry.pair, out_data, entry.expected, entry.interp,
                            entry.expected !== entry.interp ? "keyed" : "passed through"));
@@ -1152,8 +1244,10 @@
     now = pix_cycle;
     checking = 1;
     link_lost = 1;
-    send_queue.delete();
-    vec_in_valid <= 0;
+    if (!keep_offering) begin
+      send_queue.delete();
+      vec_in_valid <= 0;
+    end
     offered_held = 0;
     if (pix) begin
       pix_reset_count++;
@@ -1178,9 +1272,11 @@
     end
   endfunction
 
-  // Assert, hold, release and reopen; the first words are offered in the first me_clk cycle after the release
-  task automatic reset_pulse(bit pix, bit me, real length_ns);
+  // Assert, hold, release and reopen; the first words are offered in the first me_clk cycle after the release.
+  // With offering set, the words queued before the reset stay offered back to back until the release.
+  task automatic reset_pulse(bit pix, bit me, real length_ns, bit offering = 0);
     logic [31:0] first_words [$];
+    keep_offering = offering;
     settle_off_edges();
     reset_busy++;
     if (verbose)
@@ -1203,6 +1299,11 @@
     settle_off_edges();
     pix_rst_n = 1;
     me_rst_n = 1;
+    if (keep_offering) begin
+      send_queue.delete();
+      vec_in_valid <= 0;
+      keep_offering = 0;
+    end
     link_lost = 0;
     reopen_wait = 1;
     reopen_edges = 0;
@@ -1235,6 +1336,11 @@
       settings.window = default_settings().window;
       first_words_of_settings(words);
       settings_lost = 0;
+    end else if (cut_reset) begin
+      // ENABLE must show the cut packet alone, so the first packet after the reset writes PHASE again
+      words.delete();
+      words.push_back(header_word(1));
+      words.push_back(register_word(3));
     end else begin
       if (test != "reset_min")
         settings.enable = !settings.enable;
@@ -1315,7 +1421,9 @@
     ACTION_RESET,                         // reset at clock t, held length_ns
     ACTION_RESET_OUTBOUND,                // reset k me_clk cycles after a locked word taken from clock t on
     ACTION_RESET_INBOUND,                 // in the blanking, reset k me_clk cycles after the last of 10 words
-    ACTION_READY_LOW                      // hold vec_out_ready low from clock t until the next reset ends
+    ACTION_READY_LOW,                     // hold vec_out_ready low from clock t until the next reset ends
+    ACTION_RESET_BURST,                   // reset offset_ns after a me_clk edge in a burst of vectors
+    ACTION_RESET_PACKET                   // me_rst_n offset_ns after the edge that takes a packet's last word
   } action_kind_t;
 
   typedef struct {
@@ -1328,13 +1436,14 @@
     bit me;
     real length_ns;
     int k;
+    real offset_ns;
   } action_t;
 
   action_t actions [$];
   int blanking_frame;                     // frame whose blanking hook has run last
 
   function automatic void add_action(action_kind_t kind, int frame, int t, logic [31:0] word = '0, int count = 0,
-                                     bit pix = 0, bit me = 0, real length_ns = 0.0, int k = 0);
+                                     bit pix = 0, bit me = 0, real length_ns = 0.0, int k = 0, real offset_ns = 0.0);
     action_t action;
     action.kind = kind;
     action.frame = frame;
@@ -1345,6 +1454,7 @@
     action.me = me;
     action.length_ns = length_ns;
     action.k = k;
+    action.offset_ns = offset_ns;
     actions.push_back(action);
   endfunction
 
@@ -1364,6 +1474,69 @@
     #0.01;
   endtask
 
+  // A burst of vectors offered back to back, the inbound FIFO kept nearly empty by the pix side, and the
+  // reset offset_ns after the me_clk edge that takes the eighth of them. The vectors stay offered through the
+  // reset, so that every edge from CLOSE_NS after the fall would take one if vec_in_ready were high.
+  int bursts_done;
+
+  task automatic reset_in_burst(action_t action);
+    int target;
+    longint start;
+    int idle_percent;
+    reset_busy++;
+    idle_percent = send_idle_percent;
+    send_idle_percent = 0;
+    for (int i = 0; i < 80; i++)
+      send(vector_word(i % 4, (7 * i) % 120, 0, 0));
+    target = inbound_accepted + 8;
+    start = me_cycle;
+    while (inbound_accepted < target && me_cycle - start < 200)
+      step_after_me_edge();
+    if (inbound_accepted < target)
+      fail($sformatf("frame %0d: vectors of the burst not taken before the reset", frame_number));
+    #(action.offset_ns - 0.01);
+    reset_pulse(action.pix, action.me, action.length_ns, 1);
+    bursts_done++;
+    send_idle_percent = idle_percent;
+    reset_busy--;
+  endtask
+
+  // A packet that turns ENABLE off, then one that turns it on, with vectors offered behind it, and me_rst_n
+  // offset_ns after the me_clk edge that takes that packet's data word. The next frame shows whether the block
+  // took the cut packet whole or lost it.
+  real cut_offset [int];                  // by the frame that shows the outcome
+
+  task automatic reset_after_packet(action_t action);
+    longint start;
+    int idle_percent;
+    reset_busy++;
+    idle_percent = send_idle_percent;
+    send_idle_percent = 0;
+    settings.enable = 0;
+    send_packet('{2});
+    settings.enable = 1;
+    send(header_word(1));
+    watched_word = register_word(2);
+    send(watched_word);
+    for (int i = 0; i < 12; i++)
+      send(vector_word(0, i, 0, 0));
+    watch_hit = 0;
+    watch_armed = 1;
+    start = me_cycle;
+    while (!watch_hit && me_cycle - start < 400)
+      step_after_me_edge();
+    if (!watch_hit)
+      fail($sformatf("frame %0d: the packet for the cut was not taken", frame_number));
+    #(action.offset_ns - 0.01);
+    either_frames[frame_number + 1] = 1;
+    cut_reset = 1;
+    reset_pulse(action.pix, action.me, action.length_ns, 1);
+    cut_reset = 0;
+    cut_offset[frame_number + 1] = me_fall_time - watch_time;
+    send_idle_percent = idle_percent;
+    reset_busy--;
+  endtask
+
   task automatic run_actions();
     action_t action;
     logic [31:0] words [$];
@@ -1390,6 +1563,8 @@
         ACTION_WORD: send(action.word);
         ACTION_IDEMPOTENT: send_idempotent(action.count);
         ACTION_READY_LOW: ready_mode = READY_LOW;
+        ACTION_RESET_BURST: reset_in_burst(action);
+        ACTION_RESET_PACKET: reset_after_packet(action);
         default: begin
           if (action.kind == ACTION_RESET_OUTBOUND) begin
             target = outbound_received + 1;
@@ -1410,8 +1585,10 @@
   endtask
 
   // SCENES
-  // The bench runs from the project's root and reads the case files of the hard key's copy.
-  localparam string CASES = "build/metal/src/tests/cases/";
+  // The bench runs from the project's root and reads the case files of the patched copy, unless +cases
+  // names another folder.
+  localparam string CASES = "build/repair/src/tests/cases/";
+  string cases_dir;
   localparam logic [31:0] END_OF_WORDS = 32'h3FFF_FFFF;
   logic [31:0] malformed [64];
   int frames;                             // frames of the run
@@ -1424,8 +1601,8 @@
   function automatic void load_scene_data();
     bit [7:0] font [GLYPHS * GLYPH_ROWS];
     bit [LOGO_WIDTH-1:0] logo [LOGO_ROWS];
-    $readmemb({CASES, "font_8x12.bin"}, font);
-    $readmemb({CASES, "logo_48x16.bin"}, logo);
+    $readmemb({cases_dir, "font_8x12.bin"}, font);
+    $readmemb({cases_dir, "logo_48x16.bin"}, logo);
     scene.font = font;
     scene.logo = logo;
   endfunction
@@ -1501,6 +1678,10 @@
   function automatic void setup_test();
     layer_t layer;
     int addresses [$];
+    real offsets [$];
+    real bursts [$];
+    int cut_frames [$];
+    int blanking_t;
     frames = 4;
     case (test)
       "workload": begin
@@ -1599,8 +1780,14 @@
       // PHASE other than 0. The crawl at -3 ranks second at the first pick and holds slot 2. The crawls
       // brighten by 2 a source frame, which the SADs shift away, so that a pixel gathered from both frames
       // differs from one gathered from either.
+      // Then both slots change while the tickers keep moving: the motion estimator reports -40 and +60 from
+      // the blanking after frame 8, so that the pick after frame 9 puts +60 in slot 1 and -40 in slot 2. Row
+      // 0 at +100 is locked as class 2 with count 5 and matches nothing in frame 10, so it must lose its
+      // class. HEIGHT is 16 in frame 10, so row 1, locked as class 3, is beyond the last row while its slot
+      // changes and must read as unwritten when HEIGHT is 24 again in frame 11. Neither row is protected
+      // in frame 11.
       "ticker": begin
-        frames = 10;
+        frames = 12;
         settings.height = 24;
         settings.lock_count = 2;
         settings.density_threshold = 1;
@@ -1662,6 +1849,9 @@
       // blocks 4 to 7 of row 0 and blocks 0 to 3 of row 7 in the first frame. One or two noise lines under
       // them make blocks 0 to 7 of rows 1 and 8 match with an average of 1, so that only a locked upper
       // neighbour, or a left one that took its lock from above, locks them.
+      // Dense noise also locks block 31 of row 0, and two noise lines make blocks 23 and 24 of row 1 match
+      // with an average of 1 under unlocked blocks. Block 23 ends its history word, so the upper word of
+      // blocks 24 to 31 is taken over while block 23 is decided, and neither block may lock.
       "tall": begin
         frames = 1;
         settings.height = 136;
@@ -1672,6 +1862,8 @@
         scene.add(scene.noise_patch(0, 20, 128, 2, 0, 102));
         scene.add(scene.noise_patch(0, 112, 64, 16, 0, 103));
         scene.add(scene.noise_patch(0, 130, 128, 1, 0, 104));
+        scene.add(scene.noise_patch(496, 0, 16, 16, 0, 105));
+        scene.add(scene.noise_patch(368, 20, 32, 2, 0, 106));
       end
 
       // History memory 3 holds words 768 and up, that is row 51 from block column 24 on and rows 52 to 67,
@@ -1747,10 +1939,29 @@
         layer = scene.text_band(0, 0, 1280, 16, 0, 91);
         scene.add(layer);
         if (test == "reset_alone") begin
-          frames = 6;
+          frames = 12;
+          named_link_faults = 1;
+          blanking_t = (settings.height - 1) * 1000 + PAIRS - 1 + LINK_START + 50;
+
+          // me_rst_n 0.3 to 20.3 ns after the me_clk edge that takes a packet's last word, one a blanking in
+          // blankings 0, 2 and 5 to 10. The frame after each shows whether the packet was taken.
+          offsets = '{0.3, 1.6, 2.9, 4.3, 5.6, 7.6, 12.3, 20.3};
+          cut_frames = '{0, 2, 5, 6, 7, 8, 9, 10};
+          add_action(ACTION_RESET_PACKET, cut_frames[0], blanking_t, .me(1), .length_ns(RESET_MIN_NS),
+                     .offset_ns(offsets[0]));
+
           // pix_rst_n alone in the burst of locked words, with inbound words in flight
           add_action(ACTION_IDEMPOTENT, 1, 14000, .count(24));
           add_action(ACTION_RESET, 1, 15420, .pix(1), .length_ns(300.0));
+
+          // pix_rst_n alone in bursts of vectors offered back to back, 0.4 to 4.2 ns after a me_clk edge, so
+          // that the next edge comes 3.8 to 7.6 ns after the fall
+          bursts = '{0.4, 1.6, 2.8, 4.2};
+          foreach (bursts[k])
+            add_action(ACTION_RESET_BURST, 1, blanking_t, .pix(1), .length_ns(RESET_MIN_NS), .offset_ns(bursts[k]));
+          add_action(ACTION_RESET_PACKET, cut_frames[1], blanking_t, .me(1), .length_ns(RESET_MIN_NS),
+                     .offset_ns(offsets[1]));
+
           // me_rst_n alone in the burst, which turns ENABLE off
           add_action(ACTION_IDEMPOTENT, 3, 14000, .count(24));
           add_action(ACTION_RESET, 3, 15420, .me(1), .length_ns(260.0));
@@ -1759,6 +1970,10 @@
           add_action(ACTION_READY_LOW, 4, 15000);
           add_action(ACTION_IDEMPOTENT, 4, 16600, .count(20));
           add_action(ACTION_RESET, 4, 15959 + STALE_AGE + 100, .me(1), .length_ns(200.0));
+
+          for (int k = 2; k < offsets.size(); k++)
+            add_action(ACTION_RESET_PACKET, cut_frames[k], blanking_t, .me(1), .length_ns(RESET_MIN_NS),
+                       .offset_ns(offsets[k]));
         end else begin
           frames = 8;
           // me_rst_n alone k me_clk cycles into outbound and inbound transfers, k from 0 to 7
@@ -1853,6 +2068,14 @@
           ticker_speed = vector_speed;
           update_ticker_scene();
         end
+        if (next_frame == 9) begin
+          vector_speed[0] = -40;
+          vector_speed[1] = 60;
+        end
+        if (next_frame == 10 || next_frame == 11) begin
+          settings.height = next_frame == 10 ? 16 : 24;
+          addresses.push_back(0);
+        end
         // the crawls take turns at the head of the histogram
         count = (next_frame % 2 == 0) ? 120 : 110;
         ticker_vectors(0, 0, count - 1, vector_speed[0]);
@@ -1885,7 +2108,7 @@
       "config": begin
         if (next_frame == 1) begin
           // malformed packets, then a truncated packet followed by the ticker's vectors
-          $readmemh({CASES, "malformed_packets.hex"}, malformed);
+          $readmemh({cases_dir, "malformed_packets.hex"}, malformed);
           foreach (malformed[i])
             if (malformed[i] != END_OF_WORDS)
               send(malformed[i]);
@@ -2008,17 +2231,117 @@
   // CHECKS OF THE RUN ITSELF
   function automatic void require(bit condition, string what);
     if (!condition)
-      fail($sformatf("run did not reach its case: %s", what));
+      fail($sformatf("run did not reach its case: %s", what), 1);
   endfunction
 
   function automatic int keyed_frame(int frame);
     return keyed_pairs.exists(frame) ? keyed_pairs[frame] : 0;
   endfunction
 
+  // Blocks of a row with the class and a count in the range
+  function automatic int blocks_with(int row, int class_value, int least_count, int most_count);
+    int blocks;
+    blocks = 0;
+    for (int c = 0; c < 120; c++)
+      if (model.history_byte(row, c)[7:6] == class_value && model.history_byte(row, c)[5:3] >= least_count &&
+          model.history_byte(row, c)[5:3] <= most_count)
+        blocks++;
+    return blocks;
+  endfunction
+
+  function automatic bit slots_are(int vector1, int vector2, bit changed1, bit changed2);
+    return model.statistics_slot_valid(1) && model.statistics_slot_vector(1) == vector1 &&
+           model.statistics_slot_changed(1) == changed1 && model.statistics_slot_valid(2) &&
+           model.statistics_slot_vector(2) == vector2 && model.statistics_slot_changed(2) == changed2;
+  endfunction
+
+  // Both slots of the ticker run change in frame 10
+  function automatic void slot_change_checks(int done);
+    case (done)
+      9: begin
+        require(model.blend_slot_vector(2) == -127 && model.previous_offset_of(-127, phase_schedule[9]) == 97,
+                "the crawl at -127 gathered at a previous offset of 97 in frame 9");
+        require(slots_are(100, -127, 0, 0), "slot 1 holds +100 and slot 2 holds -127");
+        require(blocks_with(0, 2, 2, 7) >= 100, "row 0 locked as class 2 with a count of 2 or more");
+        require(blocks_with(1, 3, 4, 7) >= 100, "row 1 locked as class 3 with a count of 4 or more");
+      end
+      10: begin
+        require(slots_are(vector_speed[1], vector_speed[0], 1, 1), "both slots changed, to +60 and -40");
+        require(blocks_with(0, 2, 0, 7) == 0 && blocks_with(0, 3, 0, 7) == 0, "row 0 kept no class of a changed slot");
+        require(!model.row_is_written(1), "row 1 beyond HEIGHT marked unwritten");
+        if (slot_words_in(10, 0) > 0)
+          fail($sformatf("frame 10: row 0 locked with a slot that changed from +100 to +%0d: %0d locked words, the first %s",
+                         vector_speed[1], slot_words_in(10, 0), describe_word(first_slot_word[10 * 256])), 1);
+      end
+      11: begin
+        require(slots_are(vector_speed[1], vector_speed[0], 0, 0), "both slots kept for frame 11");
+        require(keyed_in(11, 0) == 0 && keyed_in(11, 1) == 0, "nothing protected in frame 11");
+        if (block_keyed_in(11, 0) > 0)
+          fail($sformatf("frame 11: row 0 keyed with the vector of a slot that changed (%0d pairs)", block_keyed_in(11, 0)),
+               1);
+        if (block_keyed_in(11, 1) > 0)
+          fail($sformatf("frame 11: row 1 keyed after HEIGHT was raised, with a class that it kept beyond HEIGHT while its slot changed (%0d pairs)",
+                         block_keyed_in(11, 1)), 1);
+        if (slot_words_in(11, 1) > 0)
+          fail($sformatf("frame 11: row 1 counted on from a class that it kept beyond HEIGHT while its slot changed: %0d locked words, the first %s",
+                         slot_words_in(11, 1), describe_word(first_slot_word[11 * 256 + 1])), 1);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void cut_packet_checks(int done);
+    string outcome;
+    if (either_frames.exists(done)) begin
+      require(keyed_frame(done) > 0, $sformatf("frame %0d keys blocks that show ENABLE", done));
+      if (enable_on_in(done) > 0 && enable_off_in(done) == 0)
+        outcome = "packet taken whole";
+      else if (enable_off_in(done) > 0 && enable_on_in(done) == 0)
+        outcome = "packet lost whole";
+      else
+        outcome = "undecided";
+      $display("cut packet: me_rst_n fell %0.2f ns after the me_clk edge that took the packet's last word; frame %0d: %s",
+               cut_offset[done], done, outcome);
+      if (enable_on_in(done) > 0 && enable_off_in(done) > 0)
+        fail($sformatf("frame %0d: %0d pairs keyed and %0d passed through after me_rst_n cut a packet %0.2f ns after its last word",
+                       done, enable_on_in(done), enable_off_in(done), cut_offset[done]), 1);
+    end
+    if (config_error_frames.exists(done))
+      fail($sformatf("frame %0d: CONFIG_ERROR set after me_rst_n fell behind a packet's last word", done), 1);
+  endfunction
+
+  function automatic void first_frame_checks(int done);
+    int keyed;
+    string rows;
+    if (done != 0)
+      return;
+    keyed = 0;
+    rows = "";
+    for (int r = 0; r < (settings.height + 15) / 16; r++) begin
+      keyed += block_keyed_in(0, r);
+      if (block_keyed_in(0, r) > 0)
+        rows = {rows, $sformatf(" %0d", r)};
+    end
+    if (first_frame_counted > 0)
+      fail($sformatf("%0d locked words with a count above 1 in the first frame after reset, so classification did not start from zero bytes, the first %s",
+                     first_frame_counted, describe_word(first_frame_counted_word)), 1);
+    if (keyed > 0)
+      fail($sformatf("the first frame after reset keyed %0d pairs in rows%s, from history that reset did not clear", keyed,
+                     rows), 1);
+  endfunction
+
   // After frame done has ended
   function automatic void frame_checks(int done);
     int density;
     case (test)
+      "reset_alone": begin
+        cut_packet_checks(done);
+        if (done == 1)
+          require(keyed_in(1, 0) > 0 && bursts_done == 4, "static text keyed before four resets in the blanking");
+        if (done == 2)
+          require(keyed_frame(2) == 0, "the first frame after the resets passes through");
+      end
+      "reset_min": first_frame_checks(done);
       "config": begin
         if (done == 1)
           require(model.status_config_error() == 1, "malformed and truncated packets set CONFIG_ERROR");
@@ -2040,6 +2363,7 @@
         if (done == 2)
           require(model.statistics_slot_valid(2) && model.statistics_slot_vector(2) == ticker_speed[0],
                   "the crawl at -3 holds slot 2");
+        slot_change_checks(done);
       end
       "deep": begin
         if (done == 0) begin
@@ -2152,8 +2476,6 @@
         require(keyed_in(4, 0) > 0 && keyed_in(4, 1) > 0, "both crawls keyed in frame 4");
         for (int k = 7; k < 10; k++)
           require(keyed_in(k, 0) > 0 && keyed_in(k, 1) > 0, $sformatf("tickers at +100 and -127 keyed in frame %0d", k));
-        require(model.blend_slot_vector(2) == -127 && model.previous_offset_of(-127, phase_schedule[9]) == 97,
-                "the crawl at -127 gathered at a previous offset of 97 in frame 9");
       end
       "backpressure": begin
         require(drops_inferred > 0, "locked vectors were dropped");
@@ -2167,6 +2489,7 @@
         require(keyed_in(3, 0) > 0, "blocks lock again after pix_rst_n");
         require(keyed_frame(4) == 0, "the first packet after me_rst_n arrived");
         require(keyed_in(5, 0) > 0, "locks kept over me_rst_n");
+        require(offered_in_reset >= 4 * 15 + 8 * 14, "vectors offered at every me_clk edge of the twelve resets");
       end
       "reset_min": require(locked_received > locked_before_last, "locked words flow after the resets");
       "tall": begin
@@ -2176,6 +2499,11 @@
           require(model.is_locked(model.history_byte(8, c), model.active_config()),
                   $sformatf("block %0d of row 8 locked from above or from the left", c));
         end
+        require(model.is_locked(model.history_byte(0, 31), model.active_config()), "block 31 of row 0 locked");
+        for (int c = 23; c <= 24; c++)
+          require(model.history_byte(1, c)[7:6] == 1 && model.history_byte(1, c)[2:0] == 1 &&
+                  !model.is_locked(model.history_byte(1, c), model.active_config()),
+                  $sformatf("block %0d of row 1 matched with an average of 1 and not locked", c));
       end
       default: ;
     endcase
@@ -2223,62 +2551,115 @@
     reset_busy--;
   endtask
 
-  // Traffic on every input before any reset, then the minimum-length resets; nothing is judged before them
-  task automatic random_start();
-    logic [31:0] words [$];
-    int variant;
+  // One pix_clk cycle of random levels on every stream input
+  task automatic random_inputs();
     logic [2:0] markers;
+    @(negedge pix_clk);
+    markers = random_word(STREAM_IDLE);
+    src_prev_valid <= markers[0];
+    src_prev_sof <= markers[1];
+    src_prev_sol <= markers[2];
+    src_next_valid <= markers[0];
+    src_next_sof <= markers[1];
+    src_next_sol <= markers[2];
+    src_prev_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
+    src_next_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
+    markers = random_word(STREAM_IDLE);
+    interp_valid <= markers[0];
+    interp_sof <= markers[1];
+    interp_sol <= markers[2];
+    interp_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
+  endtask
+
+  // Traffic on every input before any reset, then me_rst_n alone and pix_rst_n alone at their minimum length;
+  // nothing is judged before them
+  task automatic random_start();
     // The design's own assertions judge state that only a reset defines.
     $assertoff;
     pix_rst_n = 1;
     me_rst_n = 1;
     model.reset();
     link_scramble = 1;
-    repeat (300) begin
-      @(negedge pix_clk);
-      markers = random_word(STREAM_IDLE);
-      src_prev_valid <= markers[0];
-      src_prev_sof <= markers[1];
-      src_prev_sol <= markers[2];
-      src_next_valid <= markers[0];
-      src_next_sof <= markers[1];
-      src_next_sol <= markers[2];
-      src_prev_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
-      src_next_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
-      markers = random_word(STREAM_IDLE);
-      interp_valid <= markers[0];
-      interp_sof <= markers[1];
-      interp_sol <= markers[2];
-      interp_data <= {random_word(STREAM_IDLE), random_word(STREAM_IDLE)};
-    end
+    repeat (300)
+      random_inputs();
     drive_source_idle();
     drive_interp_idle();
     settle_off_edges();
     link_scramble = 0;
     vec_in_valid <= 0;
 
-    // both together in reset_min; me_rst_n alone and then pix_rst_n alone in reset_alone
-    variant = test == "reset_min" ? 0 : 2;
-    if (variant == 2) begin
-      // me_rst_n alone leaves the pix_clk side as it started, so only the link itself is judged
-      settle_off_edges();
-      me_rst_n = 0;
-      #(RESET_MIN_NS);
-      settle_off_edges();
-      me_rst_n = 1;
-      repeat (REOPEN_LIMIT) begin
-        @(posedge me_clk);
-        if (vec_in_ready === 1'b1)
-          break;
-      end
-      if (vec_in_ready !== 1'b1)
-        fail("link closed after me_rst_n alone from a random start");
+    // me_rst_n alone leaves the pix_clk side as it started, so only the link itself is judged
+    settle_off_edges();
+    me_rst_n = 0;
+    #(RESET_MIN_NS);
+    settle_off_edges();
+    me_rst_n = 1;
+    repeat (REOPEN_LIMIT) begin
+      @(posedge me_clk);
+      if (vec_in_ready === 1'b1)
+        break;
     end
+    if (vec_in_ready !== 1'b1)
+      fail("link closed after me_rst_n alone from a random start");
     ready_mode = READY_ALWAYS;
-    reset_pulse(1, variant == 0, RESET_MIN_NS);
+    reset_pulse(1, 0, RESET_MIN_NS);
     $asserton;
   endtask
 
+  // Both pins high at a random start and low before the first clock edge, so that the reset synchronizers
+  // keep their start values until they are clocked. Both are held for the minimum length with random
+  // traffic on every input, which no port may take, and released a few nanoseconds apart in an order that
+  // the seed picks. The design's assertions judge the state from the point where the resets have acted.
+  task automatic random_power_on();
+    logic [31:0] words [$];
+    real gap;
+    bit pix_first;
+    realtime fall;
+    $assertoff;
+    model.reset();
+    #1.0;
+    fall = $realtime;
+    pix_rst_n = 0;
+    me_rst_n = 0;
+    reset_busy++;
+    link_scramble = 1;
+    while ($realtime < fall + RESET_MIN_NS) begin
+      random_inputs();
+      if (!checking && $realtime >= fall + 4 * ME_PERIOD) begin
+        checking = 1;
+        $asserton;
+      end
+    end
+    link_scramble = 0;
+    drive_source_idle();
+    drive_interp_idle();
+    vec_in_valid <= 0;
+    gap = random_range(STREAM_TEST, 10, 60) / 10.0;
+    pix_first = random_chance(STREAM_TEST, 50);
+    settle_off_edges();
+    if (pix_first)
+      pix_rst_n = 1;
+    else
+      me_rst_n = 1;
+    #(gap);
+    settle_off_edges();
+    pix_rst_n = 1;
+    me_rst_n = 1;
+    if (verbose)
+      $display("[%0.1f ns] %s released %0.1f ns before the other reset", $realtime, pix_first ? "pix_rst_n" : "me_rst_n",
+               gap);
+    reopen_wait = 1;
+    reopen_edges = 0;
+    settings_lost = 0;
+    first_words_of_settings(words);
+    offer(words[0]);
+    for (int i = 1; i < words.size(); i++)
+      send(words[i]);
+    while (reopen_wait)
+      step_after_me_edge();
+    reset_busy--;
+  endtask
+
   // END OF RUN
   // Wait for the last outbound words, then judge what was never received
   task automatic drain();
@@ -2334,6 +2715,8 @@
     if (!$value$plusargs("scroll_candidates=%d", scroll_candidates))
       scroll_candidates = 2;
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = CASES;
 
     foreach (random_state[i])
       random_state[i] = 32'h1234567 + 32'h9E3779B9 * (seed * STREAM_COUNT + i + 1);
@@ -2358,6 +2741,19 @@
     opening_me_edges = -1;
     opening_late = 0;
     settings_lost = 1;
+    pix_fall_time = 0.0;
+    me_fall_time = 0.0;
+    keep_offering = 0;
+    cut_reset = 0;
+    named_link_faults = 0;
+    offered_in_reset = 0;
+    watched_word = '0;
+    watch_armed = 0;
+    watch_hit = 0;
+    watch_time = 0.0;
+    first_frame_counted = 0;
+    first_frame_counted_word = '0;
+    bursts_done = 0;
     settings = default_settings();
     send_idle_percent = 10;
     offer_taken = 0;
@@ -2423,7 +2819,9 @@
         end
       end
     join_none
-    if (test == "reset_min" || test == "reset_alone")
+    if (test == "reset_min")
+      random_power_on();
+    else if (test == "reset_alone")
       random_start();
     else
       power_on_reset();
