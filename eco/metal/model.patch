--- a/model/txp_model_pkg.sv
+++ b/model/txp_model_pkg.sv
@@ -655,7 +655,8 @@
       return 1;
     endfunction
 
-    function int key_weight(int line, int x, int r, int c);
+    // Weight of Key with ramp, from the distance to the nearest unprotected neighbour block
+    function int ramp_weight(int line, int x, int r, int c);
       int distance;
       int last_line;
       distance = 1 << 20;
@@ -673,6 +674,14 @@
       return distance == 1 ? 1 : distance == 2 ? 3 : 4;
     endfunction
 
+    // A window block has no ramp, whatever its neighbours. Other protected blocks keep theirs, with window
+    // blocks counted as protected neighbours.
+    function int key_weight(int line, int x, int r, int c);
+      if (protect[r][c] && window_block[r][c])
+        return 4;
+      return ramp_weight(line, x, r, c);
+    endfunction
+
     // BLEND
     function logic [39:0] blend_pair(int line, int pair, logic [39:0] interp);
       int r;
@@ -731,6 +740,22 @@
       return result;
     endfunction
 
+    // Pairs of a window block with a pixel at distance 1 or 2 from an unprotected neighbour block, on a line
+    // that is keyed. Release 1.2 keyed them with the ramp, so only their out_data differs from it.
+    function bit window_ramp_pair(int line, int pair);
+      int r;
+      int c;
+      int x;
+      if (line < 0 || line >= frame_height || pair < 0 || pair >= PAIRS)
+        return 0;
+      x = 2 * pair;
+      r = line / 16;
+      c = x / 16;
+      if (!protect[r][c] || !window_block[r][c])
+        return 0;
+      return ramp_weight(line, x, r, c) < 4 || ramp_weight(line, x + 1, r, c) < 4;
+    endfunction
+
     // OUTBOUND LINK
     function int outbound_size();
       return outbound.size();
