diff -ru a/rtl/txp.sv b/rtl/txp.sv
--- a/rtl/txp.sv
+++ b/rtl/txp.sv
@@ -291,6 +291,11 @@
   // BLEND
   logic cfg_enable;
   logic blend_align_error;
+  logic       cfg_osd_enable;
+  logic [6:0] cfg_osd_start_col;
+  logic [6:0] cfg_osd_start_row;
+  logic [6:0] cfg_osd_end_col;
+  logic [6:0] cfg_osd_end_row;
 
   txp_blend u_blend (
     .clk            (pix_clk),
@@ -311,6 +316,11 @@
     .line_in_row    (line_in_row),
     .line_row_next  (line_row_next),
     .cfg_enable     (cfg_enable),
+    .cfg_osd_enable    (cfg_osd_enable),
+    .cfg_osd_start_col (cfg_osd_start_col),
+    .cfg_osd_start_row (cfg_osd_start_row),
+    .cfg_osd_end_col   (cfg_osd_end_col),
+    .cfg_osd_end_row   (cfg_osd_end_row),
     .blend_valid    (blend_valid),
     .row_load_valid (row_load_valid),
     .row_load_index (row_load_row[1:0]),
@@ -353,6 +363,11 @@
     .cfg_enable     (cfg_enable),
     .cfg_phase      (cfg_phase),
     .cfg_min_bin    (cfg_min_bin),
+    .cfg_osd_enable    (cfg_osd_enable),
+    .cfg_osd_start_col (cfg_osd_start_col),
+    .cfg_osd_start_row (cfg_osd_start_row),
+    .cfg_osd_end_col   (cfg_osd_end_col),
+    .cfg_osd_end_row   (cfg_osd_end_row),
     .frame_new_pair (frame_new_pair)
   );
 
diff -ru a/rtl/txp_blend.sv b/rtl/txp_blend.sv
--- a/rtl/txp_blend.sv
+++ b/rtl/txp_blend.sv
@@ -26,6 +26,11 @@
 
   // frame settings
   input  logic        cfg_enable,
+  input  logic        cfg_osd_enable,
+  input  logic [6:0]  cfg_osd_start_col,
+  input  logic [6:0]  cfg_osd_start_row,
+  input  logic [6:0]  cfg_osd_end_col,
+  input  logic [6:0]  cfg_osd_end_row,
   input  logic [1:0]  blend_valid,
 
   // class rows from the classifier
@@ -177,6 +182,39 @@
   assign block = lead_count[9:3];
   assign slot  = lead_count[2:0];
 
+  // OSD WINDOW
+  // The window is judged at the fetch, inside the frame, so that every row
+  // sees the frame's own active window, rows 0 and 1 included. A block in
+  // the window is read as class 1.
+  logic [6:0] block_row;
+  logic [6:0] fetch_row;
+  logic       fetch_in_window;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_row <= '0;
+    end else if (line_clock == LINE_START) begin
+      block_row <= line_row;
+    end
+  end
+
+  always_comb begin
+    case (slot)
+      3'd0:    fetch_row = block_row;
+      3'd1:    fetch_row = block_row - 7'd1;
+      default: fetch_row = block_row + 7'd1;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetch_in_window <= 1'b0;
+    end else if (running && block < 7'd120 && slot < 3'd3) begin
+      fetch_in_window <= cfg_osd_enable && fetch_row >= cfg_osd_start_row && fetch_row <= cfg_osd_end_row
+                         && block >= cfg_osd_start_col && block <= cfg_osd_end_col;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_index   <= '0;
@@ -198,7 +236,7 @@
           default: fetch_index <= row_index + 2'd1;
         endcase
       end
-      fetched_class <= class_words[fetch_index][fetch_column[6:3]][2*fetch_column[2:0] +: 2];
+      fetched_class <= fetch_in_window ? 2'd1 : class_words[fetch_index][fetch_column[6:3]][2*fetch_column[2:0] +: 2];
       if (running) begin
         case (slot)
           3'd2: staged_center <= fetched_class;
diff -ru a/rtl/txp_config.sv b/rtl/txp_config.sv
--- a/rtl/txp_config.sv
+++ b/rtl/txp_config.sv
@@ -22,6 +22,11 @@
   output logic        cfg_enable,
   output logic [5:0]  cfg_phase,
   output logic [15:0] cfg_min_bin,
+  output logic        cfg_osd_enable,
+  output logic [6:0]  cfg_osd_start_col,
+  output logic [6:0]  cfg_osd_start_row,
+  output logic [6:0]  cfg_osd_end_col,
+  output logic [6:0]  cfg_osd_end_row,
   output logic        frame_new_pair
 );
 
@@ -38,6 +43,16 @@
     logic [15:0] min_bin;
   } settings_t;
 
+  // The OSD window's fields are a set of their own, so that every register
+  // of the settings set keeps its name and bit.
+  typedef struct packed {
+    logic [6:0]  start_col;
+    logic [6:0]  start_row;
+    logic        enable;
+    logic [6:0]  end_col;
+    logic [6:0]  end_row;
+  } window_t;
+
   localparam settings_t DEFAULTS = '{
     height:            11'd1080,
     sad_threshold:     8'd32,
@@ -112,6 +127,10 @@
   settings_t   written;          // staging with this data word applied
   settings_t   shadow;
   settings_t   active;
+  window_t     window_staging;
+  window_t     window_written;
+  window_t     window_shadow;
+  window_t     window_active;
   logic        staging_clear;
   logic        written_clear;
   logic        packet_open;
@@ -128,11 +147,12 @@
 
   assign address = word[29:24];
   assign value = word[23:0];
-  assign bad_data = address > 6'd4 || (address == 6'd0 && (value[10:0] == 11'd0 || value[10:0] > 11'd1080));
+  assign bad_data = address > 6'd6 || (address == 6'd0 && (value[10:0] == 11'd0 || value[10:0] > 11'd1080));
 
   always_comb begin
     written = staging;
     written_clear = staging_clear;
+    window_written = window_staging;
     case (address[2:0])
       3'd0: begin
         written.height = value[10:0];
@@ -151,6 +171,15 @@
         written.phase = value[5:0];
         written.new_pair = value[6];
       end
+      3'd5: begin
+        window_written.start_col = value[6:0];
+        window_written.start_row = value[14:8];
+        window_written.enable = value[16];
+      end
+      3'd6: begin
+        window_written.end_col = value[6:0];
+        window_written.end_row = value[14:8];
+      end
       default: begin
         written.min_bin = value[15:0];
         written_clear = value[16];
@@ -233,6 +262,16 @@
     end
   end
 
+  always_ff @(posedge staging_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_staging <= '0;
+    end else if (open_packet) begin
+      window_staging <= window_shadow;
+    end else begin
+      window_staging <= window_written;
+    end
+  end
+
   // SHADOW AND ACTIVE SETS
   logic        next_cadence;
   logic        shadow_enable;
@@ -269,6 +308,14 @@
     end
   end
 
+  always_ff @(posedge shadow_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_shadow <= '0;
+    end else begin
+      window_shadow <= window_written;
+    end
+  end
+
   txp_clock_gate u_active_gate (
     .clk       (clk),
     .enable    (active_enable),
@@ -286,6 +333,14 @@
     end
   end
 
+  always_ff @(posedge active_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_active <= '0;
+    end else begin
+      window_active <= window_shadow;
+    end
+  end
+
   assign cfg_height = active.height;
   assign cfg_sad_t = active.sad_threshold;
   assign cfg_edge_t = active.edge_threshold;
@@ -294,6 +349,11 @@
   assign cfg_enable = active.enable;
   assign cfg_phase = active.phase;
   assign cfg_min_bin = active.min_bin;
+  assign cfg_osd_enable = window_active.enable;
+  assign cfg_osd_start_col = window_active.start_col;
+  assign cfg_osd_start_row = window_active.start_row;
+  assign cfg_osd_end_col = window_active.end_col;
+  assign cfg_osd_end_row = window_active.end_row;
 
   // STATUS
   // An error or drop in the clock of a clearing commit is kept.
