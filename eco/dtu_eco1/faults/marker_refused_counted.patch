deliberate test bug: a marker that the FIFO refuses is counted as a dropped
record, so a run that starts just after the last drop of a stream that
fills the FIFO with markers reads CORE_DROPPED 1.

diff --git a/build/dtu_eco1/src/rtl/dtu_core_rec.sv b/build/dtu_eco1/src/rtl/dtu_core_rec.sv
index bbd1ace..ec54975 100644
--- a/build/dtu_eco1/src/rtl/dtu_core_rec.sv
+++ b/build/dtu_eco1/src/rtl/dtu_core_rec.sv
@@ -125,7 +125,7 @@ module dtu_core_rec (
   logic [2:0] drop_bin;
   logic [2:0] drop_next;
 
-  assign dropped   = {1'b0, refused & ~out_marker} + {1'b0, drop_hit};
+  assign dropped   = {1'b0, refused} + {1'b0, drop_hit};
   assign drop_bin  = {drop_gray[2], drop_gray[2] ^ drop_gray[1], drop_gray[2] ^ drop_gray[1] ^ drop_gray[0]};
   assign drop_next = drop_bin + {1'b0, dropped};
 
