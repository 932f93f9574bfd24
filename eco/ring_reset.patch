--- a/rtl/pgdir_ring_handshake.v
+++ b/rtl/pgdir_ring_handshake.v
@@ -57,8 +57,11 @@ module pgdir_ring_handshake (
         end
         cleared <= 1'b0;
       end
+      // Leave DONE while the own reset is held. From a power-up state in DONE
+      // against a far side in CLEAR, neither side would move until the
+      // release, and this side's pointers would never be cleared.
       DONE: begin
-        if ((far == DONE) || (far == RUN) || (far == STOP)) begin
+        if ((far == DONE) || (far == RUN) || (far == STOP) || !rst_n) begin
           state <= RUN;
         end
         cleared <= 1'b0;
