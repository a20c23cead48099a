--- a/tb/cabac_dec_tb.sv
+++ b/tb/cabac_dec_tb.sv
@@ -2256,7 +2256,7 @@
     bring_up();
     case (test_name)
       "workload": run_workload();
-      "mbaff": run_stream("mbaff");
+      "mbaff": run_stream("mbaff,slice_mbs");
       "frame": run_stream("frame,monochrome,damaged");
       "field": run_stream("field");
       "pcm": run_stream("pcm");
