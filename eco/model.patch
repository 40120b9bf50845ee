--- a/model/txp_model_pkg.sv
+++ b/model/txp_model_pkg.sv
@@ -20,6 +20,11 @@
     logic        new_pair;
     logic [15:0] min_bin;
     logic        clear_status;
+    logic        window_enable;
+    logic [6:0]  window_start_row;
+    logic [6:0]  window_start_column;
+    logic [6:0]  window_end_row;
+    logic [6:0]  window_end_column;
   } txp_config_t;
 
   class txp_model;
@@ -72,6 +77,8 @@
     // BLEND VIEW
     bit protect [ROWS][COLUMNS];
     bit [7:0] protect_byte [ROWS][COLUMNS];
+    bit history_protect [ROWS][COLUMNS];   // protected by the history byte alone
+    bit window_block [ROWS][COLUMNS];      // inside the OSD window of this frame
     bit top_locked [2][COLUMNS];           // rows 0 and 1 judged at frame_end
     bit [7:0] top_byte [2][COLUMNS];
     bit [39:0] prev_store [];
@@ -136,6 +143,8 @@
       foreach (protect[r, c]) begin
         protect[r][c] = 0;
         protect_byte[r][c] = '0;
+        history_protect[r][c] = 0;
+        window_block[r][c] = 0;
       end
       foreach (top_locked[r, c]) begin
         top_locked[r][c] = 0;
@@ -164,6 +173,11 @@
       return history[r][c];
     endfunction
 
+    function bit in_window(int r, int c, txp_config_t settings);
+      return settings.window_enable && r >= settings.window_start_row && r <= settings.window_end_row &&
+             c >= settings.window_start_column && c <= settings.window_end_column;
+    endfunction
+
     function int rows_of(int height);
       return (height - 1) / 16 + 1;
     endfunction
@@ -249,6 +263,15 @@
           staging.min_bin = value[15:0];
           staging.clear_status = value[16];
         end
+        6'd5: begin
+          staging.window_start_column = value[6:0];
+          staging.window_start_row = value[14:8];
+          staging.window_enable = value[16];
+        end
+        6'd6: begin
+          staging.window_end_column = value[6:0];
+          staging.window_end_row = value[14:8];
+        end
         default: begin
           drop_packet();
           return;
@@ -318,7 +341,9 @@
         line_stored[y] = 0;
 
       // Class rows as they stood at the sof. Slot validity comes from this frame's
-      // blend set for every row, rows 0 and 1 included.
+      // blend set for every row, rows 0 and 1 included. The window is judged with
+      // this frame's active set for every row too, although rows 0 and 1 keep the
+      // lock that was judged before the sof.
       for (int r = 0; r < ROWS; r++) begin
         for (int c = 0; c < COLUMNS; c++) begin
           if (r < 2) begin
@@ -330,7 +355,9 @@
           end
           slot = value[7:6] - 2;
           protect_byte[r][c] = value;
-          protect[r][c] = active.enable && locked && (value[7:6] == 1 || blend_valid[slot]);
+          history_protect[r][c] = active.enable && locked && (value[7:6] == 1 || blend_valid[slot]);
+          window_block[r][c] = in_window(r, c, active);
+          protect[r][c] = history_protect[r][c] || (active.enable && window_block[r][c]);
         end
       end
     endfunction
@@ -675,7 +702,11 @@
         return interp;
       end
 
-      vector = protect_byte[r][c][7:6] == 1 ? 0 : blend_vector[protect_byte[r][c][7:6] - 2];
+      // a window block is gathered as class 1 whatever its history byte says
+      if (window_block[r][c] || protect_byte[r][c][7:6] == 1)
+        vector = 0;
+      else
+        vector = blend_vector[protect_byte[r][c][7:6] - 2];
       previous_offset = previous_offset_of(vector, active.phase);
       next_offset = previous_offset + vector;
       previous_usable = gather(0, line, x, previous_offset, previous_value);
@@ -782,6 +813,18 @@
       return protect[r][c];
     endfunction
 
+    function bit block_history_protected(int r, int c);
+      return history_protect[r][c];
+    endfunction
+
+    function bit block_in_window(int r, int c);
+      return window_block[r][c];
+    endfunction
+
+    function bit [7:0] block_byte(int r, int c);
+      return protect_byte[r][c];
+    endfunction
+
     function txp_config_t active_config();
       return active;
     endfunction
