diff -ru a/rtl/txp_blend.sv b/rtl/txp_blend.sv
--- a/rtl/txp_blend.sv
+++ b/rtl/txp_blend.sv
@@ -178,6 +178,8 @@
   logic [1:0] center_class;
   logic [1:0] center_up;
   logic [1:0] center_down;
+  logic       staged_window;            // window flag of fetch 0
+  logic       center_window;
 
   assign block = lead_count[9:3];
   assign slot  = lead_count[2:0];
@@ -227,6 +229,8 @@
       center_class  <= '0;
       center_up     <= '0;
       center_down   <= '0;
+      staged_window <= 1'b0;
+      center_window <= 1'b0;
     end else begin
       if (running && block < 7'd120 && slot < 3'd3) begin
         fetch_column <= block;
@@ -239,12 +243,14 @@
       fetched_class <= fetch_in_window ? 2'd1 : class_words[fetch_index][fetch_column[6:3]][2*fetch_column[2:0] +: 2];
       if (running) begin
         case (slot)
+          3'd1: staged_window <= fetch_in_window;
           3'd2: staged_center <= fetched_class;
           3'd3: staged_up     <= fetched_class;
           3'd4: staged_down   <= fetched_class;
           3'd7: begin
             left_class   <= center_class;
             center_class <= staged_center;
+            center_window <= staged_window;
             center_up    <= staged_up;
             center_down  <= staged_down;
           end
@@ -256,7 +262,7 @@
 
   // KEY WEIGHTS
   // A neighbour that is unprotected opens a ramp of two pixels; the picture
-  // edges open none.
+  // edges open none. A window block has no ramp.
   logic       pair_valid;
   logic       keyed;
   logic       left_open;
@@ -289,8 +295,8 @@
   assign distance_2_low  = (slot == 3'd7 && right_open) || (in_row == 4'd1 && up_open) || (in_row == 4'd14 && down_open);
   assign distance_1_high = (slot == 3'd7 && right_open) || (row_first_line && up_open) || (in_row == 4'd15 && down_open);
   assign distance_2_high = (slot == 3'd0 && left_open) || (in_row == 4'd1 && up_open) || (in_row == 4'd14 && down_open);
-  assign key_low         = keyed ? key_code(distance_1_low, distance_2_low) : KEY_NONE;
-  assign key_high        = keyed ? key_code(distance_1_high, distance_2_high) : KEY_NONE;
+  assign key_low         = !keyed ? KEY_NONE : center_window ? KEY_FULL : key_code(distance_1_low, distance_2_low);
+  assign key_high        = !keyed ? KEY_NONE : center_window ? KEY_FULL : key_code(distance_1_high, distance_2_high);
 
   // GATHER REQUEST
   logic [3:0] key_pipe [KEY_DELAY];     // {high, low}
