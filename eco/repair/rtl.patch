--- a/rtl/txp.sv
+++ b/rtl/txp.sv
@@ -42,6 +42,7 @@
   // RESETS
   logic pix_reset_n;
   logic me_reset_n;
+  logic me_pix_reset_n;
 
   txp_reset_sync u_pix_reset (
     .clk       (pix_clk),
@@ -57,6 +58,14 @@
     .rst_out_n (me_reset_n)
   );
 
+  // pix_rst_n also clears vec_in_ready, on the me_clk side
+  txp_reset_sync u_me_pix_reset (
+    .clk       (me_clk),
+    .rst_in_n  (pix_rst_n),
+    .test_mode (test_mode),
+    .rst_out_n (me_pix_reset_n)
+  );
+
   // SOURCE
   logic        stream_valid;
   logic [9:0]  stream_pair;
@@ -379,6 +388,7 @@
     .me_rst_n      (me_rst_n),
     .pix_reset_n   (pix_reset_n),
     .me_reset_n    (me_reset_n),
+    .me_pix_reset_n (me_pix_reset_n),
     .test_mode     (test_mode),
     .scan_en       (scan_en),
     .vec_in_data   (vec_in_data),
--- a/rtl/txp_blend.sv
+++ b/rtl/txp_blend.sv
@@ -93,7 +93,7 @@
 
       txp_clock_gate u_gate (
         .clk       (clk),
-        .enable    (load_valid && load_index == 2'(row) && load_word == 4'(word)),
+        .enable    ((load_valid && load_index == 2'(row) && load_word == 4'(word)) || !rst_n),
         .scan_en   (scan_en),
         .gated_clk (word_clk)
       );
@@ -392,7 +392,7 @@
 
   txp_clock_gate u_pipe_gate (
     .clk       (clk),
-    .enable    (pipe_enable),
+    .enable    (pipe_enable || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (pipe_clk)
   );
--- a/rtl/txp_classify.sv
+++ b/rtl/txp_classify.sv
@@ -247,11 +247,19 @@
 
   txp_clock_gate u_written_gate (
     .clk       (clk),
-    .enable    (row_complete),
+    .enable    (row_complete || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (written_clk)
   );
 
+  // When a new-pair frame writes its last row while a slot of the
+  // statistics set has changed, the rows beyond it, which this frame did not
+  // update, are marked unwritten, so that none of their classes outlives the
+  // change of its slot's vector.
+  logic stale_rows_clear;
+
+  assign stale_rows_clear = write_row == last_row && stat_changed != 2'b00;
+
   always_ff @(posedge written_clk or negedge rst_n) begin
     if (!rst_n)
       row_written <= '0;
@@ -259,6 +267,8 @@
       for (int row = 0; row < 68; row++)
         if (write_row == 7'(row))
           row_written[row] <= 1'b1;
+        else if (stale_rows_clear && 7'(row) > last_row)
+          row_written[row] <= 1'b0;
   end
 
   // Rows 68 to 127, and the row above row 0, read as never written.
@@ -344,7 +354,7 @@
 
     txp_clock_gate u_gate (
       .clk       (clk),
-      .enable    (history_enable[bank]),
+      .enable    (history_enable[bank] || !rst_n),
       .scan_en   (scan_en),
       .gated_clk (history_clk[bank])
     );
@@ -382,7 +392,7 @@
 
   txp_clock_gate u_stage1_gate (
     .clk       (clk),
-    .enable    (blk_valid),
+    .enable    (blk_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (stage1_clk)
   );
@@ -431,7 +441,7 @@
 
   txp_clock_gate u_stage2_gate (
     .clk       (clk),
-    .enable    (stage1_valid),
+    .enable    (stage1_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (stage2_clk)
   );
@@ -483,7 +493,7 @@
 
   txp_clock_gate u_stage3_gate (
     .clk       (clk),
-    .enable    (stage2_valid),
+    .enable    (stage2_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (stage3_clk)
   );
@@ -569,7 +579,7 @@
 
   txp_clock_gate u_next_old_gate (
     .clk       (clk),
-    .enable    (capture_valid && capture_kind == KIND_OLD),
+    .enable    ((capture_valid && capture_kind == KIND_OLD) || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (next_old_clk)
   );
@@ -595,7 +605,7 @@
 
   txp_clock_gate u_current_gate (
     .clk       (clk),
-    .enable    (word_advance),
+    .enable    (word_advance || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (current_clk)
   );
@@ -645,7 +655,7 @@
 
   txp_clock_gate u_stage4_gate (
     .clk       (clk),
-    .enable    (stage3_valid),
+    .enable    (stage3_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (stage4_clk)
   );
@@ -671,6 +681,7 @@
   logic [2:0]  old_average;
   logic [2:0]  new_average;
   logic        slot_changed;
+  logic        class_slot_stale;
   logic [1:0]  new_class;
   logic [2:0]  new_count;
   logic        stage5_valid;
@@ -687,6 +698,7 @@
   assign old_average = old_byte[2:0];
   assign new_average = 3'(({1'b0, old_average} + {1'b0, stage4_density} + {3'b000, stage4_density > old_average}) >> 1);
   assign slot_changed = (stage4_match == 2'd2 && stat_changed[0]) || (stage4_match == 2'd3 && stat_changed[1]);
+  assign class_slot_stale = (old_class == 2'd2 && (!stat_valid[0] || stat_changed[0])) || (old_class == 2'd3 && (!stat_valid[1] || stat_changed[1]));
 
   always_comb begin
     if (stage4_match != 2'd0) begin
@@ -695,6 +707,9 @@
         new_count = old_count == 3'd7 ? 3'd7 : old_count + 3'd1;
       else
         new_count = 3'd1;
+    end else if (class_slot_stale) begin
+      new_count = 3'd0;
+      new_class = 2'd0;
     end else begin
       new_count = {1'b0, old_count[2:1]};
       new_class = old_count[2:1] == 2'd0 ? 2'd0 : old_class;
@@ -710,7 +725,7 @@
 
   txp_clock_gate u_stage5_gate (
     .clk       (clk),
-    .enable    (stage4_valid),
+    .enable    (stage4_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (stage5_clk)
   );
@@ -759,7 +774,7 @@
   // word and its write address included.
   txp_clock_gate u_decided_gate (
     .clk       (clk),
-    .enable    (stage5_valid),
+    .enable    (stage5_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (decided_clk)
   );
@@ -899,7 +914,7 @@
 
   txp_clock_gate u_row_load_gate (
     .clk       (clk),
-    .enable    (capture_valid && capture_kind == KIND_LOAD),
+    .enable    ((capture_valid && capture_kind == KIND_LOAD) || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (row_load_clk)
   );
@@ -970,7 +985,7 @@
 
   txp_clock_gate u_locked_gate (
     .clk       (clk),
-    .enable    (locked_new),
+    .enable    (locked_new || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (locked_clk)
   );
@@ -985,10 +1000,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_pending <= 1'b0;
-      out_push <= 1'b0;
       drop <= 1'b0;
     end else begin
-      out_push <= (status_pending || locked_valid) && out_space;
       drop <= locked_valid & ~out_space;
       if (frame_finished)
         status_pending <= 1'b1;
@@ -997,6 +1010,13 @@
     end
   end
 
+  // The push and its word feed the outbound FIFO's pointer and words, so
+  // they have no asynchronous reset. In reset out_space is low, and the
+  // clock clears the push.
+  always_ff @(posedge clk) begin
+    out_push <= (status_pending || locked_valid) && out_space;
+  end
+
   txp_clock_gate u_out_gate (
     .clk       (clk),
     .enable    (status_send || locked_valid),
@@ -1004,11 +1024,8 @@
     .gated_clk (out_clk)
   );
 
-  always_ff @(posedge out_clk or negedge rst_n) begin
-    if (!rst_n)
-      out_data <= '0;
-    else
-      out_data <= status_send ? status_word : locked_word;
+  always_ff @(posedge out_clk) begin
+    out_data <= status_send ? status_word : locked_word;
   end
 
   // CLASS UPDATE CHECK
--- a/rtl/txp_config.sv
+++ b/rtl/txp_config.sv
@@ -76,29 +76,34 @@
   // stays until the scroll estimator takes it. No word is taken in reset.
   logic        running;
   logic        word_valid;
+  logic [1:0]  word_tag;
+  logic [29:0] word_fields;
   logic [31:0] word;
   logic        word_is_vector;
   logic        word_take;
   logic        word_enable;
   logic        word_clk;
 
-  assign word_is_vector = word[31:30] == TAG_VECTOR;
+  assign word = {word_tag, word_fields};
+  assign word_is_vector = word_tag == TAG_VECTOR;
   assign in_ready = running && (!word_valid || !word_is_vector);
   assign vec_valid = word_valid && word_is_vector;
   assign vec_data = word;
   assign word_take = in_valid && in_ready;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The link's read pointer takes its value from in_ready, so the registers
+  // that make it, the word's tag among them, have no asynchronous reset and
+  // stay on the free clock. They take their reset values from the clock.
+  always_ff @(posedge clk) begin
+    running <= rst_n;
     if (!rst_n) begin
-      running <= 1'b0;
       word_valid <= 1'b0;
-    end else begin
-      running <= 1'b1;
-      if (word_take) begin
-        word_valid <= 1'b1;
-      end else if (!word_is_vector || vec_ready) begin
-        word_valid <= 1'b0;
-      end
+      word_tag <= TAG_VECTOR;
+    end else if (word_take) begin
+      word_valid <= 1'b1;
+      word_tag <= in_data[31:30];
+    end else if (!word_is_vector || vec_ready) begin
+      word_valid <= 1'b0;
     end
   end
 
@@ -116,9 +121,9 @@
 
   always_ff @(posedge word_clk or negedge rst_n) begin
     if (!rst_n) begin
-      word <= '0;
+      word_fields <= '0;
     end else begin
-      word <= in_data;
+      word_fields <= in_data[29:0];
     end
   end
 
--- a/rtl/txp_link.sv
+++ b/rtl/txp_link.sv
@@ -6,6 +6,7 @@
   input  logic        me_rst_n,
   input  logic        pix_reset_n,
   input  logic        me_reset_n,
+  input  logic        me_pix_reset_n,   // pix_rst_n through a reset synchronizer in me_clk
   input  logic        test_mode,
   input  logic        scan_en,
   input  logic [31:0] vec_in_data,
@@ -125,11 +126,15 @@
   end
 
   // POINTERS
-  // Pointers carry a wrap bit above the 3-bit address and have no reset.
+  // Pointers carry a wrap bit above the 3-bit address and have no reset. The
+  // writing side of each FIFO keeps a storage pointer, which addresses the
+  // words and counts the room, and a write pointer, which the other side reads.
+  logic [3:0]  in_store_binary;
   logic [3:0]  in_write_binary;
   logic [3:0]  in_write_gray;
   logic [3:0]  in_read_binary;
   logic [3:0]  in_read_gray;
+  logic [3:0]  out_store_binary;
   logic [3:0]  out_write_binary;
   logic [3:0]  out_write_gray;
   logic [3:0]  out_read_binary;
@@ -144,6 +149,9 @@
   logic        port_accept;
   logic [4:0]  in_claimed;
   logic        in_write;
+  logic [1:0]  in_pending;         // words written one and two clocks ago
+  logic        in_commit;
+  logic        ready_reset_n;
 
   txp_sync #(.WIDTH(4)) u_in_read_sync (
     .clk   (me_clk),
@@ -155,34 +163,59 @@
   // The port register takes every word as it arrives, so a word accepted
   // while the FIFO can still hold it is written one clock later.
   assign port_accept = vec_in_valid && vec_in_ready;
-  assign in_used = in_write_binary - to_binary(in_read_gray_me);
+  assign in_used = in_store_binary - to_binary(in_read_gray_me);
   assign in_claimed = {1'b0, in_used} + {4'b0000, port_valid} + {4'b0000, port_accept};
   assign in_write = port_valid && !me_closed;
 
-  always_ff @(posedge me_clk or negedge me_reset_n) begin
-    if (!me_reset_n) begin
+  // Either reset pin clears vec_in_ready at once, so that no word is taken
+  // while the close request is still on its way through the synchronizer.
+  assign ready_reset_n = me_reset_n && me_pix_reset_n;
+
+  always_ff @(posedge me_clk or negedge ready_reset_n) begin
+    if (!ready_reset_n)
       vec_in_ready <= 1'b0;
-      port_valid <= 1'b0;
-      port_data <= '0;
-    end else begin
+    else
       vec_in_ready <= me_stays_open && in_claimed < 5'(DEPTH);
-      port_valid <= port_accept;
-      port_data <= vec_in_data;
-    end
+  end
+
+  // The port register has no reset, since the storage pointer, the word gates
+  // and the words take their inputs from it. It idles in reset because
+  // vec_in_ready does.
+  always_ff @(posedge me_clk) begin
+    port_valid <= port_accept;
+    port_data <= vec_in_data;
   end
 
   always_ff @(posedge me_clk) begin
+    if (me_clearing)
+      in_store_binary <= '0;
+    else if (in_write)
+      in_store_binary <= in_store_binary + 4'd1;
+  end
+
+  // Commit
+  // The write pointer passes a word two clocks after it is written. A close
+  // request stops the write pointer until the clear, because a word pushed at
+  // or after the edge at which a reset pin fell may be corrupt, and the
+  // request rises within three clocks of that fall.
+  assign in_commit = in_pending[1] && !me_close_request && !me_closed;
+
+  always_ff @(posedge me_clk) begin
     if (me_clearing) begin
+      in_pending <= '0;
       in_write_binary <= '0;
       in_write_gray <= '0;
-    end else if (in_write) begin
-      in_write_binary <= in_write_binary + 4'd1;
-      in_write_gray <= to_gray(in_write_binary + 4'd1);
+    end else begin
+      in_pending <= {in_pending[0], in_write};
+      if (in_commit) begin
+        in_write_binary <= in_write_binary + 4'd1;
+        in_write_gray <= to_gray(in_write_binary + 4'd1);
+      end
     end
   end
 
   // A word is clocked only by the edge that writes it, which is the edge that
-  // moves the write pointer past it, so it holds still while the other side
+  // moves the storage pointer past it, so it holds still while the other side
   // reads it. Both FIFOs keep their words in packed arrays, because an
   // unpacked array written on several clocks is read as a memory with a
   // write port for each clock, which the equivalence provers cannot model.
@@ -191,7 +224,7 @@
 
     txp_clock_gate u_gate (
       .clk       (me_clk),
-      .enable    (in_write && in_write_binary[2:0] == 3'(word)),
+      .enable    (in_write && in_store_binary[2:0] == 3'(word)),
       .scan_en   (scan_en),
       .gated_clk (word_clk)
     );
@@ -232,6 +265,8 @@
   logic [3:0]  out_used;
   logic [4:0]  out_claimed;
   logic        out_write;
+  logic [1:0]  out_pending;        // words written one and two clocks ago
+  logic        out_commit;
 
   txp_sync #(.WIDTH(4)) u_out_read_sync (
     .clk   (pix_clk),
@@ -240,7 +275,7 @@
     .q     (out_read_gray_pix)
   );
 
-  assign out_used = out_write_binary - to_binary(out_read_gray_pix);
+  assign out_used = out_store_binary - to_binary(out_read_gray_pix);
   assign out_claimed = {1'b0, out_used} + {4'b0000, out_push};
   assign out_write = out_push && !pix_closed;
 
@@ -252,12 +287,26 @@
   end
 
   always_ff @(posedge pix_clk) begin
+    if (pix_clearing)
+      out_store_binary <= '0;
+    else if (out_write)
+      out_store_binary <= out_store_binary + 4'd1;
+  end
+
+  // Commit
+  assign out_commit = out_pending[1] && !pix_close_request && !pix_closed;
+
+  always_ff @(posedge pix_clk) begin
     if (pix_clearing) begin
+      out_pending <= '0;
       out_write_binary <= '0;
       out_write_gray <= '0;
-    end else if (out_write) begin
-      out_write_binary <= out_write_binary + 4'd1;
-      out_write_gray <= to_gray(out_write_binary + 4'd1);
+    end else begin
+      out_pending <= {out_pending[0], out_write};
+      if (out_commit) begin
+        out_write_binary <= out_write_binary + 4'd1;
+        out_write_gray <= to_gray(out_write_binary + 4'd1);
+      end
     end
   end
 
@@ -267,7 +316,7 @@
 
     txp_clock_gate u_gate (
       .clk       (pix_clk),
-      .enable    (out_write && out_write_binary[2:0] == 3'(word)),
+      .enable    (out_write && out_store_binary[2:0] == 3'(word)),
       .scan_en   (scan_en),
       .gated_clk (word_clk)
     );
@@ -281,6 +330,8 @@
   logic [3:0] out_write_gray_me;
   logic       out_waiting;
   logic       out_load;
+  logic       out_offered;          // vec_out_valid without its reset
+  logic       out_offered_next;
   logic       vec_out_clk;
 
   txp_sync #(.WIDTH(4)) u_out_write_sync (
@@ -290,8 +341,11 @@
     .q     (out_write_gray_me)
   );
 
+  // The read pointer pops on a copy of vec_out_valid that has no reset, so
+  // that me_rst_n cannot move the pointer's inputs between two edges.
   assign out_waiting = out_read_gray != out_write_gray_me;
-  assign out_load = me_stays_open && out_waiting && (!vec_out_valid || vec_out_ready);
+  assign out_load = me_stays_open && out_waiting && (!out_offered || vec_out_ready);
+  assign out_offered_next = me_stays_open && (out_load || (out_offered && !vec_out_ready));
 
   always_ff @(posedge me_clk) begin
     if (me_clearing) begin
@@ -303,11 +357,15 @@
     end
   end
 
+  always_ff @(posedge me_clk) begin
+    out_offered <= out_offered_next;
+  end
+
   always_ff @(posedge me_clk or negedge me_reset_n) begin
     if (!me_reset_n)
       vec_out_valid <= 1'b0;
     else
-      vec_out_valid <= me_stays_open && (out_load || (vec_out_valid && !vec_out_ready));
+      vec_out_valid <= out_offered_next;
   end
 
   // The gate opens while a word waits and the link is open, from registers
@@ -320,11 +378,48 @@
     .gated_clk (vec_out_clk)
   );
 
-  always_ff @(posedge vec_out_clk or negedge me_reset_n) begin
-    if (!me_reset_n)
-      vec_out_data <= '0;
-    else if (out_load)
+  // No reset, so that a word on the port stays whole while me_rst_n clears
+  // vec_out_valid.
+  always_ff @(posedge vec_out_clk) begin
+    if (out_load)
       vec_out_data <= out_storage[out_read_binary[2:0]];
   end
 
+  // EDGE CHECK
+  // The registers that a pointer, a word gate or a word takes its value from,
+  // and the pointers themselves, change only at a rising edge of their own
+  // clock. Each side's registers are taken 1 ps after its rising edge and
+  // must hold that value at both edges of the next cycle, so an
+  // asynchronous reset on one of them fails here. Nothing here drives logic.
+  logic [87:0] me_edge_state;
+  logic [87:0] me_settled;
+  logic        me_checking = 1'b0;
+  logic [21:0] pix_edge_state;
+  logic [21:0] pix_settled;
+  logic        pix_checking = 1'b0;
+
+  assign me_edge_state = {port_valid, port_data, in_store_binary, in_pending, in_write_binary, in_write_gray,
+                          out_offered, out_read_binary, out_read_gray, vec_out_data};
+  assign pix_edge_state = {out_store_binary, out_pending, out_write_binary, out_write_gray, in_read_binary, in_read_gray};
+
+  always @(me_clk) begin
+    assert (!me_checking || me_edge_state === me_settled)
+    else $error("link register of the me_clk side changed between clock edges (%h, was %h)", me_edge_state, me_settled);
+    if (me_clk) begin
+      #1ps;
+      me_settled = me_edge_state;
+      me_checking = 1'b1;
+    end
+  end
+
+  always @(pix_clk) begin
+    assert (!pix_checking || pix_edge_state === pix_settled)
+    else $error("link register of the pix_clk side changed between clock edges (%h, was %h)", pix_edge_state, pix_settled);
+    if (pix_clk) begin
+      #1ps;
+      pix_settled = pix_edge_state;
+      pix_checking = 1'b1;
+    end
+  end
+
 endmodule
--- a/rtl/txp_stats.sv
+++ b/rtl/txp_stats.sv
@@ -215,7 +215,7 @@
 
   txp_clock_gate u_row_gate (
     .clk       (clk),
-    .enable    (late_start),
+    .enable    (late_start || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (row_clk)
   );
@@ -290,7 +290,7 @@
 
   txp_clock_gate u_delay_gate (
     .clk       (clk),
-    .enable    (delay_enable),
+    .enable    (delay_enable || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (delay_clk)
   );
@@ -306,7 +306,7 @@
   // Group count, moved on the last stage of each group
   txp_clock_gate u_group_gate (
     .clk       (clk),
-    .enable    (delay_enable && delay_index[GROUP_SIZE-1]),
+    .enable    ((delay_enable && delay_index[GROUP_SIZE-1]) || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (group_clk)
   );
@@ -341,7 +341,7 @@
 
     txp_clock_gate u_gate (
       .clk       (clk),
-      .enable    (delay_enable && group_select[stage / GROUP_SIZE] && delay_index[stage % GROUP_SIZE]),
+      .enable    ((delay_enable && group_select[stage / GROUP_SIZE] && delay_index[stage % GROUP_SIZE]) || !rst_n),
       .scan_en   (scan_en),
       .gated_clk (stage_clk)
     );
@@ -539,7 +539,7 @@
   // Write data
   txp_clock_gate u_write_gate (
     .clk       (clk),
-    .enable    (early_write),
+    .enable    (early_write || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (write_clk)
   );
@@ -557,7 +557,7 @@
   // Address
   txp_clock_gate u_zero_address_gate (
     .clk       (clk),
-    .enable    (zero_access),
+    .enable    (zero_access || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (zero_address_clk)
   );
@@ -630,7 +630,7 @@
 
   txp_clock_gate u_slot_address_gate (
     .clk       (clk),
-    .enable    (slot_access),
+    .enable    (slot_access || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (slot_address_clk)
   );
@@ -647,7 +647,7 @@
 
   txp_clock_gate u_slot_data_gate (
     .clk       (clk),
-    .enable    (late_block_done),
+    .enable    (late_block_done || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (slot_data_clk)
   );
@@ -702,7 +702,7 @@
 
   txp_clock_gate u_block_gate (
     .clk       (clk),
-    .enable    (block_last),
+    .enable    (block_last || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (block_clk)
   );
--- a/rtl/txp_window.sv
+++ b/rtl/txp_window.sv
@@ -94,21 +94,21 @@
 
   txp_clock_gate u_prev_write_gate (
     .clk       (clk),
-    .enable    (stream_valid),
+    .enable    (stream_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (prev_write_clk)
   );
 
   txp_clock_gate u_next_write_gate (
     .clk       (clk),
-    .enable    (stream_valid),
+    .enable    (stream_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (next_write_clk)
   );
 
   txp_clock_gate u_candidate_write_gate (
     .clk       (clk),
-    .enable    (candidate_write_enable),
+    .enable    (candidate_write_enable || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (candidate_write_clk)
   );
@@ -180,7 +180,7 @@
 
   txp_clock_gate u_offset_gate (
     .clk       (clk),
-    .enable    (offset_update_1 || offset_update_2),
+    .enable    (offset_update_1 || offset_update_2 || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (offset_clk)
   );
@@ -238,7 +238,7 @@
 
   txp_clock_gate u_request_gate (
     .clk       (clk),
-    .enable    (gather_valid),
+    .enable    (gather_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (request_clk)
   );
@@ -284,7 +284,7 @@
 
   txp_clock_gate u_gather_address_gate (
     .clk       (clk),
-    .enable    (request_valid),
+    .enable    (request_valid || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (gather_address_clk)
   );
@@ -356,7 +356,7 @@
 
   txp_clock_gate u_candidate_address_gate (
     .clk       (clk),
-    .enable    (candidate_valid && (slot_valid[0] || slot_valid[1])),
+    .enable    ((candidate_valid && (slot_valid[0] || slot_valid[1])) || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (candidate_address_clk)
   );
@@ -602,14 +602,14 @@
 
   txp_clock_gate u_prev_pixel_gate (
     .clk       (clk),
-    .enable    (gather_usable_1[0]),
+    .enable    (gather_usable_1[0] || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (prev_pixel_clk)
   );
 
   txp_clock_gate u_next_pixel_gate (
     .clk       (clk),
-    .enable    (gather_usable_1[1]),
+    .enable    (gather_usable_1[1] || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (next_pixel_clk)
   );
@@ -636,7 +636,7 @@
 
   txp_clock_gate u_candidate_luma_gate (
     .clk       (clk),
-    .enable    (candidate_read_2[0] != 2'b00 || candidate_read_2[1] != 2'b00),
+    .enable    (candidate_read_2[0] != 2'b00 || candidate_read_2[1] != 2'b00 || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (candidate_luma_clk)
   );
@@ -698,7 +698,7 @@
 
   txp_clock_gate u_gathered_gate (
     .clk       (clk),
-    .enable    (gather_usable_2[0] || gather_usable_2[1] || gathered_ok),
+    .enable    (gather_usable_2[0] || gather_usable_2[1] || gathered_ok || !rst_n),
     .scan_en   (scan_en),
     .gated_clk (gathered_clk)
   );
