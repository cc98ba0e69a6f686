ECO 1 on release 1.2: the newest confirm result of beat 1 outlives the end of a
continuous round.

The sequencer raises confirm_clear_newest with confirm_clear at START and at the
first step after a restarting gap, but not when a continuous round ends, and the
confirm unit clears newest_valid on confirm_clear_newest alone. The candidate list
and the CONFIRM results are still cleared on confirm_clear.

make applies this patch (patch -p1) to a copy of rtl/ in build/eco1/rtl; rtl/ keeps
the RTL of release 1.2, from which the base layout is built.

diff --git a/rtl/acq_confirm.sv b/rtl/acq_confirm.sv
index e9aa9b0..39830d4 100644
--- a/rtl/acq_confirm.sv
+++ b/rtl/acq_confirm.sv
@@ -21,6 +21,7 @@ module acq_confirm
     input  logic [3:0]  candidate,
     output logic        busy,
     input  logic        clear,
+    input  logic        clear_newest,
 
     output logic        newest_valid,
     output logic [3:0]  newest_candidate,
@@ -273,28 +274,37 @@ module acq_confirm
         end
     end
 
-    // results per candidate and the newest one
+    // Results per candidate, cleared with the candidate list, and the newest
+    // one, which clear_newest alone clears, so that it outlives the end of a
+    // continuous round until a packet has carried it.
     logic        stored_valid [16];
     logic [4:0]  stored_rotation [16];
     logic [20:0] stored_magnitude [16];
 
     always_ff @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
-            newest_valid <= 1'b0;
             for (int c = 0; c < 16; c++) begin
                 stored_valid[c] <= 1'b0;
             end
         end else if (clear) begin
-            newest_valid <= 1'b0;
             for (int c = 0; c < 16; c++) begin
                 stored_valid[c] <= 1'b0;
             end
         end else if (finish) begin
-            newest_valid <= 1'b1;
             stored_valid[candidate_held] <= 1'b1;
         end
     end
 
+    always_ff @(posedge gated_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            newest_valid <= 1'b0;
+        end else if (clear_newest) begin
+            newest_valid <= 1'b0;
+        end else if (finish) begin
+            newest_valid <= 1'b1;
+        end
+    end
+
     logic [3:0]  newest_candidate_held;
     logic [4:0]  newest_rotation_held;
     logic [20:0] newest_magnitude_held;
diff --git a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
index eb0b1d7..1f29dae 100644
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -90,6 +90,7 @@ module acq_sequencer (
     output logic        confirm_compute,
     output logic [3:0]  confirm_candidate,
     output logic        confirm_clear,
+    output logic        confirm_clear_newest,
     input  logic        confirm_busy,
     input  logic        newest_valid,
     input  logic [3:0]  newest_candidate,
@@ -456,9 +457,11 @@ module acq_sequencer (
             confirm_count     <= '0;
             peak_clear        <= 1'b0;
             confirm_clear     <= 1'b0;
+            confirm_clear_newest <= 1'b0;
         end else begin
             peak_clear    <= 1'b0;
             confirm_clear <= 1'b0;
+            confirm_clear_newest <= 1'b0;
 
             if (stop && busy) begin
                 stop_requested <= 1'b1;
@@ -485,6 +488,7 @@ module acq_sequencer (
                         setup_step       <= '0;
                         peak_clear       <= 1'b1;
                         confirm_clear    <= 1'b1;
+                        confirm_clear_newest <= 1'b1;
                         run_state        <= RUN_SETUP;
                     end
                 end
@@ -578,6 +582,7 @@ module acq_sequencer (
             if (step_launch && restart_clear) begin
                 peak_clear    <= 1'b1;
                 confirm_clear <= 1'b1;
+                confirm_clear_newest <= 1'b1;
             end
         end
     end
diff --git a/rtl/dracaena_acq.sv b/rtl/dracaena_acq.sv
index 5e85a7e..f8c07b2 100644
--- a/rtl/dracaena_acq.sv
+++ b/rtl/dracaena_acq.sv
@@ -340,6 +340,7 @@ module dracaena_acq #(
     logic [3:0]  confirm_candidate;
     logic        confirm_busy;
     logic        confirm_clear;
+    logic        confirm_clear_newest;
     logic        newest_valid;
     logic [3:0]  newest_candidate;
     logic [4:0]  newest_rotation;
@@ -361,6 +362,7 @@ module dracaena_acq #(
         .candidate        (confirm_candidate),
         .busy             (confirm_busy),
         .clear            (confirm_clear),
+        .clear_newest     (confirm_clear_newest),
         .newest_valid     (newest_valid),
         .newest_candidate (newest_candidate),
         .newest_rotation  (newest_rotation),
@@ -571,6 +573,7 @@ module dracaena_acq #(
         .confirm_compute        (confirm_compute),
         .confirm_candidate      (confirm_candidate),
         .confirm_clear          (confirm_clear),
+        .confirm_clear_newest   (confirm_clear_newest),
         .confirm_busy           (confirm_busy),
         .newest_valid           (newest_valid),
         .newest_candidate       (newest_candidate),
