# ----------------------------------------------------------------------
# skip_loss_rtl.patch  Pending skip count cleared at a loss
# ----------------------------------------------------------------------

--- a/rtl/trc_dict.sv
+++ b/rtl/trc_dict.sv
@@ -310,7 +310,10 @@
                            + 3'(encode_skipped[0] && !encode_pass[1] && !encode_pass[2] && !encode_pass[3]);
 
   // Exact count since the last header or skip record, saturating, and
-  // whether any slot is pending
+  // whether any slot is pending. A loss clears the count together with the
+  // dictionaries, because the records that would announce the old epoch's
+  // skipped slots are discarded, and the first record of the new epoch
+  // must count only the slots skipped in it.
   logic        encode_skip;
   logic [31:0] skips_since;
   logic        skips_pending;
@@ -321,7 +324,7 @@
   assign skips_carried = (skips_since > 32'd3) ? 2'd3 : skips_since[1:0];
 
   always_ff @(posedge clk) begin
-    if (reset || encode_skip) begin
+    if (clear || encode_skip) begin
       skips_since   <= '0;
       skips_pending <= 1'b0;
     end else if (any_pass) begin
@@ -360,8 +363,11 @@
     end
   end
 
+  // No skip record starts in the cycle of a clear, because it would leave
+  // in the new epoch with the count that the clear takes away. The grant
+  // still holds a place for it in that cycle.
   assign skip_due  = skips_pending && !encode_skip && quiet_done;
-  assign skip_emit = skip_due && pass_in == '0 && admit_limit != 3'd0;
+  assign skip_emit = skip_due && !clear && pass_in == '0 && admit_limit != 3'd0;
 
   always_ff @(posedge clk) begin
     if (reset) begin
