--- a/model/txp_model_pkg.sv
+++ b/model/txp_model_pkg.sv
@@ -499,6 +499,9 @@
         end else if (match != 0) begin
           new_class = match;
           new_count = 1;
+        end else if (class_now >= 2 && (!stats_valid[class_now - 2] || stats_changed[class_now - 2])) begin
+          new_class = 0;
+          new_count = 0;
         end else begin
           new_count = count >> 1;
           new_class = new_count == 0 ? 0 : class_now;
@@ -527,6 +530,11 @@
         end
       end
       row_written[r] = 1;
+
+      // rows beyond the last one would keep classes that name a slot's old vector
+      if (r == rows_of(frame_height) - 1 && (stats_changed[0] || stats_changed[1]))
+        for (int below = r + 1; below < ROWS; below++)
+          row_written[below] = 0;
     endfunction
 
     // FRAME END
@@ -580,8 +588,6 @@
         end
       end
 
-      // An unfilled slot reads as vector 0, which a locked word of a class still
-      // naming that slot then carries.
       for (int k = 0; k < 2; k++) begin
         filled[k] = 0;
         pick_valid[k] = 0;
