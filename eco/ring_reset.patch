--- a/rtl/pgdir_ring_handshake.v
+++ b/rtl/pgdir_ring_handshake.v
@@ -51,14 +51,20 @@
           cleared <= 1'b1;
         end
       end
+      // Hold CLEAR while the own reset is held, so that a brief RUN of the far
+      // side cannot take this side out of it. With both clocks at one rate the
+      // two sides could otherwise keep stepping round the phases.
       CLEAR: begin
-        if ((far_cleared && rst_n) || (far == RUN)) begin
+        if ((far_cleared || (far == RUN)) && rst_n) begin
           state <= DONE;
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
