deliberate test bug: a run start takes the synchronized count of drops but
leaves CORE_DROPPED as it was, so a run without drops after one with drops
reads 1.

diff --git a/build/dtu_eco1/src/rtl/dtu_regs.sv b/build/dtu_eco1/src/rtl/dtu_regs.sv
index 8f587ee..efa46eb 100644
--- a/build/dtu_eco1/src/rtl/dtu_regs.sv
+++ b/build/dtu_eco1/src/rtl/dtu_regs.sv
@@ -190,7 +190,6 @@ module dtu_regs #(
       core_dropped <= 1'b0;
     end else if (run_start) begin
       drop_start   <= drop_sync;
-      core_dropped <= 1'b0;
     end else if (drop_sync != drop_start) begin
       core_dropped <= 1'b1;
     end
