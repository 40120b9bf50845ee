--- a/tests/cases/malformed_packets.hex
+++ b/tests/cases/malformed_packets.hex
@@ -4,9 +4,9 @@
 40000008
 // data word without a header
 82000053
-// register address above 4
+// register address above 6
 40000001
-85000000
+87000000
 // HEIGHT of 0
 40000001
 80000000
