--- a/rtl/bin_seq.sv
+++ b/rtl/bin_seq.sv
@@ -1542,11 +1542,16 @@
   end
 
   // COUNTERS
+  // A skipped MBAFF top is counted when its MB record leaves after the bottom's flags, not at its own end, so that
+  // an error in those flags leaves it out of SLICE_MBS.
+  logic        mb_counted;
   logic        part_bin0_q;
   logic        first_bin_q;
   logic        ps_open_q;
   logic [7:0]  ps_count_q;
 
+  assign mb_counted = (mb_done && !(mbaff && !bottom_q && skip_q)) || ((state_q == S_TOPWORD) && room);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slice_bins <= '0;
@@ -1578,7 +1583,7 @@
       if (first_bin_q || take_pair) begin
         slice_cycles <= slice_cycles + 32'd1;
       end
-      if (mb_done) begin
+      if (mb_counted) begin
         slice_mbs <= slice_mbs + 16'd1;
       end
       if (pair_start) begin
