ECO 1 bench: a continuous search with CONFIRM in the l1c run.

After the l1c checks the run takes the confirm case from a core reset with
CONTINUOUS set. The first round must match the model. When it ends, the list and
the CONFIRM registers must read 0, and every packet of the second round must carry
in beat 1 the first round's last result, that of the candidate in the last slot,
which the confirm unit computes after that candidate's final packet has left.

The near-edge test of the late-bit rule now takes the core period as 12,218 ps.
It added half a picosecond before a cast that already rounds, so it took 12,219 ps
and its phase slipped by 1 ps every cycle.

make applies this patch (patch -p1) to a copy of tb/ in build/eco1/tb; tb/ keeps
the bench of release 1.2.

diff --git a/tb/README.rst b/tb/README.rst
index b75adaa..9c48bd1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -72,7 +72,8 @@ Until this window was set, the bench accepted L + 7 to L + 13, which cannot tell
 It also took its times with ``$realtime * 1000.0``, which Verilator 5.046 truncates to whole
 nanoseconds, so every measured offset carried up to 0.08 cycle of error and the runs reported
 L + 8.95 to L + 10.02. The bench now reads ``$realtime`` into a variable before it scales it, and
-the capture times that the 5 ps rule above tests are exact as well.
+the capture times that the 5 ps rule above tests are exact as well. The rule takes the phase
+of a capture with the core period in whole picoseconds (12,218 ps at the sign-off period).
 
 With ``+stream_delay=N`` (N up to 4) the report monitor sees the stream N core cycles late, as it
 would see a block whose report latency is N cycles longer. It is meant for the workload run
@@ -159,8 +160,9 @@ Runs
        search with CONTINUOUS runs into its second round, whose first step must follow two
        strides after the last boundary of the first round and repeat its window, bin and pass
        count, with the step number counting on. STATUS must read BUSY, DONE and the search phase
-       in that round, and STOP must end it.
-     - R1 (L1C), CONTINUOUS
+       in that round, and STOP must end it. Then, from a core reset, the ``confirm`` case runs
+       with CONTINUOUS into its second round (see "Confirm result across a continuous round").
+     - R1 (L1C), CONTINUOUS, confirm result of beat 1
    * - ``+test=confirm +case=confirm_drift``
      - The ``confirm_drift`` case (bins at −50 and +50 kHz, so the code drift of the confirm
        steps reaches ±7 half chips): confirm results against the model, the confirm steps of
@@ -173,7 +175,7 @@ Runs
        dwell loses samples in its last period, and the first step of the round that the gap
        restarts is checked as well (see "Clears at START and at a restart").
        The ``confirm`` case (windows 0 and 1, no drift) runs with ``+test=confirm`` outside the
-       twelve runs that the sign-off bench allows.
+       twelve runs that the sign-off bench allows, and as a continuous search in the ``l1c`` run.
      - R2, R3, confirm slots, code Doppler
    * - ``+test=restart``
      - The ``restart`` case. The bench feeds the samples below the gap count, holds
@@ -316,6 +318,27 @@ were still in place. Each of the two clears needs results from a dwell of 25 per
 second such dwell would double the run, so the bench observes the restart's clear and not
 START's clear of CONFIRM.
 
+Confirm result across a continuous round
+----------------------------------------
+
+The confirm unit computes a candidate's result about 420 cycles after the packet of its 25th
+step is due, so the candidate in the last slot gets its result after the last packet of the
+round. In a continuous search the packets are the only way to that result, because BUSY never
+falls. The end of the round clears the list and the CONFIRM registers but keeps the newest
+result of beat 1, so the packets of the next round carry it until the next dwell computes one.
+
+The ``l1c`` run checks this with the ``confirm`` case, started from a core reset with CONTINUOUS
+added to its CONTROL write. The first round must match the model. Its last step is candidate 15
+in slot 15 of the last period, with its boundary at b = 210,180, so the second round's first
+boundary is (floor(b/S) + 2)·S = 210,694. One thousand cycles after the last packet's due slot
+we read CONFIRM 15 first, then STATUS, and then every CONFIRM, CAND_POS and CAND_POWER
+register. CONFIRM 15 must read 0, STATUS 0x007 (BUSY, DONE, search phase and no candidates) and
+the rest 0. STOP follows the second round's first packet. Every packet of the second round must
+carry candidate 15's result from the model in beat 1 (result valid, candidate, rotation and
+magnitude), the step number counting on and the window, bin and pass count of the first
+round's packet in the same place. The case's samples end 32 samples after b and the bench feeds
+zeros from there, so the model has nothing else to say about the second round.
+
 Requests that meet
 ------------------
 
@@ -498,6 +521,18 @@ below, then CONFIRM 0 to 13 after the search) and 1 on the second (the second li
 The bench of commit ``3164f16`` stopped the search before that step, so by reasoning it passes
 both changes. That was not run.
 
+The continuous confirm check was run against the RTL in ``rtl/``, which clears the newest
+result of beat 1 together with the list when a continuous round ends. We ran the sign-off bench
+check from a copy of its configuration whose design files are that RTL and whose bench is this
+one. The ``l1c`` run fails with one failed check, and the other eleven pass:
+
+.. code-block:: text
+
+   BENCH FAIL: step 404 of round 2 carries result valid 0 candidate 0 rotation 0 magnitude 0, expected round 1's last, valid 1 candidate 15 rotation 6 magnitude 250 (at 107239317.100 ns)
+
+The clears of the list and the CONFIRM registers at the round end pass on both RTLs, and no RTL
+that keeps them was tried.
+
 The monitor's core reset check was run against RTL whose held-off state and acknowledge each
 take one more ``reg_clk`` flop, so that ``reg_ack`` can rise at the second edge after the fall.
 The 24 spread points can miss the ``reg_clk`` cycle before such an acknowledge, and at the
@@ -594,9 +629,9 @@ Limits
 ------
 
 Before START the bench feeds samples four times faster, because nothing depends on the rate
-until the first boundary. The ``confirm_drift`` run simulates 25 periods of 4 ms, so it takes
-most of the bench's time. The sign-off bench check reports about 180 s for the twelve runs on
-this machine, which other jobs share, so the figures move by 10 to 20 s between runs. That is
+until the first boundary. The ``confirm_drift`` run and the ``l1c`` run each simulate a confirm
+dwell of 25 periods of 4 ms, so they take most of the bench's time. The sign-off bench check
+reported about 180 s for the twelve runs on this machine, which other jobs share, so the figures move by 10 to 20 s between runs. That is
 far over the 40 s that the sign-off command aims at for gate-level and mutant runs, and the
 bench cannot take a thirteenth run. The meeting checks added at commit ``2d52647`` brought the
 twelve runs to about 188 s. In the CI run of commit
@@ -633,6 +668,11 @@ was the longest part of CI.
      - 134.1 s, 104 ms simulated
      - 7.7 s, 6 ms simulated
 
+The continuous search with CONFIRM takes the ``l1c`` run from 4 ms to 107 ms of simulated time.
+In the sign-off bench check with ``-j 6`` it took 90.7 s, beside 89.1 s for the
+``confirm_drift`` run, and the twelve runs took 226 s in all. A run of the bench without it
+on the same machine gave 5.5 s, 117.9 s and 188 s under more load.
+
 The latency window and the exact times cost nothing. The second confirm dwell adds 5 ms of
 simulated time (about 6 s) to the ``confirm_drift`` run, and the ``neighbours`` case about 1 ms
 (1 to 2 s) to the ``dwell`` run. The wall times of a single run vary more than that with the
diff --git a/tb/dracaena_acq_tb.sv b/tb/dracaena_acq_tb.sv
index f52e84d..e87c070 100644
--- a/tb/dracaena_acq_tb.sv
+++ b/tb/dracaena_acq_tb.sv
@@ -507,7 +507,10 @@ module dracaena_acq_tb;
     function automatic bit near_core_edge(input longint time_ps);
         longint period;
         longint phase;
-        period = longint'(core_period_ns * 1000.0 + 0.5);
+
+        // The cast rounds to the nearest picosecond, so we add no half. With one added, 12.218 ns
+        // would give 12,219 ps, and the phase would slip by 1 ps every cycle.
+        period = longint'(core_period_ns * 1000.0);
         phase = (time_ps - CORE_START_PS - period / 2) % period;
         return phase < 5 || phase > period - 5;
     endfunction
@@ -2386,6 +2389,87 @@ module dracaena_acq_tb;
         check_transfers();
     endtask
 
+    // The last candidate's result is computed about 420 cycles after its final packet is due,
+    // so no packet of the first round carries it. The round end clears the list and the CONFIRM
+    // registers, but the newest result of beat 1 stays, and every packet of the second round's
+    // search must carry it.
+    task automatic check_continuous_confirm();
+        int          last;
+        int          last_step;
+        int          candidate;
+        int          boundary;
+        int          next_boundary;
+        logic [31:0] result;
+        logic [31:0] status;
+
+        // the confirm case from a core reset, compared with the model over its first round
+        case_name = "confirm";
+        load_case();
+        watchdog_ns += $realtime;
+        core_reset_pulse(1'b0);
+        content_check = 1'b1;
+        in_order = 1'b1;
+        configure_from_case();
+        control_value |= int'(CONTROL_CONTINUOUS);
+        prefill();
+        start_search();
+        wait_for_packets(packet_total);
+        content_check = 1'b0;
+        in_order = 1'b0;
+
+        last = packet_total - 1;
+        last_step = int'(report_memory[2*last][15:0]);
+        candidate = int'(report_memory[2*last][55:52]);
+        result = confirm_memory[candidate];
+        if (!report_memory[2*last][BIT_CONFIRM] || !result[31]) begin
+            fail($sformatf("case %s does not end with the confirm step of a candidate that gets a result", case_name));
+            return;
+        end
+        boundary = PERIOD_SAMPLES * (confirm_first_period + 24) + CONFIRM_STRIDE * confirm_slot[candidate];
+        next_boundary = (boundary / stride + 2) * stride;
+        start_round(last_step + 1, next_boundary);
+
+        // list and results cleared at the round end, the last result read first
+        wait_after_sample(boundary, real'(REPORT_LATENCY + 1000));
+        reg_expect(ADDR_CONFIRM_BASE + 8'(candidate), 32'h0,
+                   $sformatf("CONFIRM %0d after the end of a continuous round", candidate));
+        reg_expect(ADDR_STATUS, 32'h7, "STATUS after the end of a continuous round");
+        for (int c = 0; c < 16; c++) begin
+            reg_expect(ADDR_CONFIRM_BASE + 8'(c), 32'h0, $sformatf("CONFIRM %0d after the end of a continuous round", c));
+            reg_expect(ADDR_CAND_BASE + 8'(2 * c), 32'h0, $sformatf("CAND_POS %0d after the end of a continuous round", c));
+            reg_expect(ADDR_CAND_BASE + 8'(2 * c + 1), 32'h0,
+                       $sformatf("CAND_POWER %0d after the end of a continuous round", c));
+        end
+
+        // the second round's first packet, and any that a step running at STOP adds
+        wait_for_received_within(packet_total + 1, REPORT_LATENCY + 4 * stride * 40,
+                                 "second round of a continuous search with CONFIRM");
+        reg_write(ADDR_CONTROL, CONTROL_STOP);
+        repeat (REPORT_LATENCY + 2000) @(posedge core_clk);
+        reg_read(ADDR_STATUS, status);
+        if (status[0]) begin
+            fail("STOP does not end a continuous search with CONFIRM");
+        end
+        for (int p = packet_total; p < received_count; p++) begin
+            logic [63:0] beat1;
+            beat1 = received_beat1[p];
+            if (received_beat0[p][15:0] != 16'(last_step + 1 + p - packet_total)
+                || received_beat0[p][35:16] != received_beat0[p - packet_total][35:16]) begin
+                fail($sformatf("continuous round 2 gives %s, round 1 gave %s", describe(received_beat0[p]),
+                               describe(received_beat0[p - packet_total])));
+            end
+            if (!beat1[41] || int'(beat1[40:37]) != candidate || beat1[36:32] != result[28:24]
+                || beat1[63:43] != result[20:0]) begin
+                fail($sformatf("step %0d of round 2 carries result valid %0d candidate %0d rotation %0d magnitude %0d, expected round 1's last, valid 1 candidate %0d rotation %0d magnitude %0d",
+                               received_beat0[p][15:0], beat1[41], beat1[40:37], beat1[36:32], beat1[63:43],
+                               candidate, result[28:24], result[20:0]));
+            end
+        end
+        $display("continuous confirm: candidate %0d (slot %0d) computed last in round 1, %0d packets of round 2 from boundary %0d",
+                 candidate, confirm_slot[candidate], received_count - packet_total, next_boundary);
+        check_transfers();
+    endtask
+
     // a dwell holds its peak lag
     task automatic check_dwell_case();
         int strongest_window;
@@ -3580,6 +3664,7 @@ module dracaena_acq_tb;
                 if (test_name == "l1c") begin
                     check_window_wrap();
                     check_continuous();
+                    check_continuous_confirm();
                 end
             end
             default: begin
