--- a/rtl/pgdir_slice.v
+++ b/rtl/pgdir_slice.v
@@ -179,10 +179,12 @@
   end
 
   // Decode the host for the sharer update and the victim stage
+  wire [15:0] p6_host_onehot = 16'd1 << p6_lookup[31:28];
+
   always @(posedge clk_p7) begin
     p7_lookup      <= p6_lookup;
     p7_start_mask  <= start_mask;
-    p7_host_onehot <= 16'd1 << p6_lookup[31:28];
+    p7_host_onehot <= p6_host_onehot;
   end
 
   // Tag arrays
@@ -264,9 +266,11 @@
   pgdir_slice_sharer #(
     .WAYS (WAYS)
   ) u_sharer (
+    .clk          (clk),
     .clk_p6       (clk_p6),
     .clk_p7       (clk_p7),
     .read_sharers (sharer_read[16*WAYS-1:0]),
+    .host_onehot  (p6_host_onehot),
     .way_sharers  (way_sharers),
     .not_more     (not_more)
   );
--- a/rtl/pgdir_slice_sharer.v
+++ b/rtl/pgdir_slice_sharer.v
@@ -3,9 +3,11 @@
 module pgdir_slice_sharer #(
   parameter WAYS = 8
 ) (
+  input  wire                   clk,
   input  wire                   clk_p6,
   input  wire                   clk_p7,
   input  wire [16*WAYS-1:0]     read_sharers,
+  input  wire [15:0]            host_onehot,
   output reg  [16*WAYS-1:0]     way_sharers,
   output wire [WAYS*WAYS-1:0]   not_more
 );
@@ -13,6 +15,8 @@
   wire [8*WAYS-1:0]    half_count;
   reg  [8*WAYS-1:0]    half_count_p6;
   wire [5*WAYS-1:0]    count;
+  wire [WAYS-1:0]      way_listed;
+  reg  [WAYS-1:0]      way_excluded;
 
   genvar i;
   genvar j;
@@ -33,13 +37,16 @@
       // Add the halves
       assign count[5*i +: 5] = {1'b0, half_count_p6[8*i +: 4]} + {1'b0, half_count_p6[8*i+4 +: 4]};
 
+      // Test the vector against the requesting host
+      assign way_listed[i] = |(way_sharers[16*i +: 16] & host_onehot);
+
       // Register the order of every pair of counts
-      // A count never exceeds its own, so the diagonal is tied high. A
-      // register there would hold a constant, which synthesis removes and the
-      // comparison with the RTL then cannot pair.
+      // An excluded way loses its diagonal, so it is never the fewest, and
+      // counts as more than every other way. The diagonal needs no register
+      // for the order, because a count never exceeds its own.
       for (j = 0; j < WAYS; j = j + 1) begin : g_pair
         if (j == i) begin : g_self
-          assign not_more[WAYS*i+j] = 1'b1;
+          assign not_more[WAYS*i+j] = ~way_excluded[i];
         end else begin : g_other
           reg order;
 
@@ -47,13 +54,21 @@
             order <= (count[5*i +: 5] <= count[5*j +: 5]);
           end
 
-          assign not_more[WAYS*i+j] = order;
+          assign not_more[WAYS*i+j] = order | way_excluded[j];
         end
       end
 
     end
   endgenerate
 
+  // Exclude the ways that list the host unless every way does
+  // These flops load in every cycle from the free-running clock, like the
+  // spare flops that hold them in the layout. Each lookup's value stays in
+  // them through its cycle 7, where the victim stage reads it.
+  always @(posedge clk) begin
+    way_excluded <= way_listed & ~{WAYS{&way_listed}};
+  end
+
   // Capture the sharer vectors and half counts
   // The count is split over cycles 5 and 6 to keep the array output path
   // short. way_sharers is read in cycle 7 as well, because the next lookup
