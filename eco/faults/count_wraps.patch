deliberate test bug: the replay count of ST_S bits [23:16] no longer stops at
255 but wraps to 0 on the next replay, so the top bench's run test=replay_count
must fail.

--- a/rtl/status_regs.sv
+++ b/rtl/status_regs.sv
@@ -48,7 +48,7 @@
       for (int stream = 0; stream < STREAMS; stream++) begin
         if (clear_qq[stream]) begin
           replays[8*stream +: 8] <= {7'd0, rise[stream]};
-        end else if (rise[stream] && replays[8*stream +: 8] != 8'hff) begin
+        end else if (rise[stream]) begin
           replays[8*stream +: 8] <= replays[8*stream +: 8] + 8'd1;
         end
       end
