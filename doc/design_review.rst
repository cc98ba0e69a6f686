Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin
counts against the floorplan, budgets across boundaries and corners, the clock and power plans
and the design's own hazards. Every finding below came with a failing case, and the plan was
changed as stated. A finding stays open until the test or run in the last columns exists and
passes.

Bench runs are named by their plusargs (``test=workload`` and so on). Rows marked *passes* are
covered by bench runs or RTL assertions. Every run passed under the sign-off command's bench
check in run 008. The checks of requests that meet (row H3 below), added since, failed in
``test=registers`` and in ``test=flagged_first fault=last`` until the RTL fixes of commits
``51a002e`` and ``1e7c06b``, and every run passes again at ``1e7c06b``. The check holds twelve runs, the most it allows: ``test=workload``,
``test=tready seed=1``, ``test=resets``, ``test=registers``, ``test=dwell ready=held``,
``test=flagged_first``, ``test=flagged_first fault=last``, ``test=fullscale``,
``test=stride_clamp``, ``test=l1c``, ``test=confirm case=confirm_drift`` and ``test=restart``.
The assertions on ports and addresses in the memory wrappers and the 7-cycle lag latency in the
combine unit are active in every run. The layout rows name the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - S = 312 with two bins alternating puts passes of one bin 624 samples apart. With a fixed
       replica a peak at lag 400 moves to lag 7,960 on pass 2, so with M = 8 the surface sums
       one signal pass and seven noise passes.
     - high
     - S is even and the replica starts at chip (256·w + a/2) mod code length for a snapshot
       starting at count a, asked for on the ``rep_req_*`` handshake.
     - ``test=dwell``, M ≥ 4 on a case with a known code phase. The peak lag stays put and the
       surface equals the model's. ``test=l1c`` repeats it with the L1C code length.
     - passes
   * - R2
     - 8,184 = 26·312 + 72, so the nearest boundary one period later drifts 72 lags a period and
       only 6 of 25 prompts are usable. gcd(312, 8,184) = 24, so two candidates can need steps
       960 cycles apart.
     - high
     - Confirm boundaries from a counter aligned to the primary period, S = 372 (22 slots),
       one slot for each candidate (R18 gives the rule for choosing it).
     - ``test=confirm case=confirm_drift`` with candidates in different windows, which checks that the confirm
       steps of one candidate are exactly 8,184 samples apart.
     - passes, slow (see below)
   * - R3
     - A 125 Hz residual turns the prompt by π every 4 ms, so the right rotation sums to A
       instead of 25A (28 dB down). At 10 Hz the prompt turns once in 25 periods and sums to 0.
     - high
     - Differential correlation, Σ p(n+1)·conj(p(n))·c(n+k)·c(n+k+1) over 24 pairs for each
       rotation k.
     - ``test=confirm case=confirm_drift`` with a 125 Hz residual and a known secondary-code phase, which the
       confirm unit must report.
     - passes, slow (see below)
   * - R4
     - Parity banking puts R[k] and R[1024−k] in one bank for 170 of 511 pairs (bins 6 and 1018
       are both in bank 0 while X_P[1020] is written there), three accesses of one bank in a
       cycle.
     - medium
     - R[k] and R[1024−k] are read on port 1 in consecutive cycles and held. Port 0 only writes,
       the snapshot buffer aside.
     - RTL assertions of one operation per port and no read and write of one address in a
       cycle, in every run. Transform results match the model.
     - passes
   * - R5
     - At W = 16 one lag's power reaches 2·32,768² = 2^31 on the first pass. At W = 14 a
       full-scale peak saturates by M = 16, and a strong bin and its neighbour tie at 2^31 − 1.
     - medium
     - A fixed per-pass shift set by W, M clamped so that M full-scale passes fit in 31 bits,
       saturation on the first write too.
     - ``test=fullscale`` at the largest M. The surface equals the model's, with no wrap.
     - passes
   * - R6
     - With ``rpt_tready`` captured in a port flop, TREADY high, low, high makes the output
       repeat a beat or lose one.
     - high
     - ``rpt_tready`` drives the output-register load enable and the queue read pointer
       directly.
     - ``test=tready seed=1`` with random TREADY and a protocol checker (every beat once,
       TVALID and TDATA held while stalled).
     - passes
   * - R7
     - A. A core reset with a request pending clears the acknowledge toggle, and ``reg_ack``
       rises during the reset. B. After a core reset the core replays the last held access
       (a START write restarts the search). C. ``reg_rst_n`` drops the request toggle and the
       running core performs the held access.
     - high
     - The core half of the handshake is reset by ``reg_rst_n`` through its own synchronizer on
       ``core_clk``. ``core_rst_n`` only holds off service, and an access whose acknowledge
       arrives during that hold-off is requested again, because the reset undid it.
     - ``test=resets``, each domain alone in mid-access and an access in the first cycle after
       each reset ends. No acknowledge during a core reset and no replayed write.
       ``test=registers`` covers the handshake and every field.
     - passes
   * - R8
     - TREADY low over four steps fills the queue. It rises three cycles before packet n is due,
       and the backlog pushes packet n out five cycles late without a flag.
     - medium
     - The due packet always leaves at L. A queued packet starts only if both beats end before
       the next due slot, and carries the late bit.
     - ``test=tready seed=1`` with TREADY low over several steps, and an assertion that every
       packet due while TREADY is high leaves at exactly L.
     - passes
   * - R9
     - M = 4 and the first pass of a new dwell flagged replica late. Passes 2 to 4 add onto the
       previous window's sum and old peaks come back as new candidates.
     - medium
     - A per-bin written bit, M clean passes per bin, flagged steps repeated, peaks taken on
       the last clean pass.
     - ``test=flagged_first`` delivers the replica of a dwell's first step after that step has
       started, and ``fault=last`` ends it one chip early. Surface and candidates equal the
       model's.
     - passes
   * - R10
     - S = 312 puts boundaries 12,480 ± 1 cycles apart against a 12,500-cycle step, so step
       n+1's butterfly B writes PRN while step n's combine still reads it.
     - medium
     - S even and at least 314. A boundary during a running step is an overrun, skipped and
       reported at L.
     - ``test=workload`` at S = 314, and ``test=stride_clamp``, which writes a smaller S and
       checks the clamp and the overrun bit.
     - passes, longest step 11,701 cycles
   * - R11
     - With SIG flush with the west core edge and SURF with the east edge, 32 met3 side pins
       of the 512x32 macros face the core boundary, and no orientation moves them.
     - high
     - Edge channels of about 40 um inside the west and east core edges, gaps of about 190 um,
       SNAP and HIST clear of the channel ends.
     - The first floorplan and global route, with every macro pin reached and no overflow at
       the side faces. The floorplan check script holds the edge channels.
     - floorplan done (edge channels 39.6 and 40.0 um in run 006, checked by the floorplan
       script). Global route in runs 006 to 008 left no overflow at the side faces. Their
       one-track overflows (96, 119 and 196) lie mostly along the top edge of the candidate
       history and were passed on to detailed routing, which ended with no violation. Run
       010 traced them to the global router blocking the tile row of each SRAM edge and moved
       the SRAMs, and the routing stages now stop on any overflow.
   * - R12
     - With 0 ns minimum input delay and a tree about 3 ns deep at ss, the 5% derates on the
       unshared 1.8 ns plus 50 ps hold uncertainty exceed the port driver's 0.05 to 0.15 ns,
       and a west-edge ``rep_*`` flop misses hold by about 0.08 ns.
     - medium
     - A port buffer and, where hold needs it, a delay cell between pin and port flop.
     - Sign-off hold on the port paths at ss and ff.
     - passes in func on run 006's final layout (hold +0.450 ns at ss and +0.134 ns at ff
       over all paths). On run 007's final layout no port path misses hold; one scan path
       inside the block misses by 6 ps at ff. On run 008's final layout hold passes in func
       and shift at every corner.
   * - R13
     - The route from the north clock entry to SIG1's ``clk0`` is about 3.6 mm. ``clkbuf_8``
       stages 500 um apart on met3 cost about 1 ns/mm at ss, and with a clock gate and two leaf
       levels the far sinks reach 3.0 to 4.0 ns against the 3.5 ns limit.
     - medium
     - A placed met4 trunk of ``clkbuf_8`` stages 700 to 1,000 um apart, clock gates at its
       taps, a 3.3 ns budget and an estimate at the first placement.
     - The insertion-delay script at ss after the clock tree and after routing.
     - passed on run 006's routed layout and fails on runs 007 and 008 (below). The plan's trunk of ``clkbuf_8`` stages was estimated at 3.78 ns (run 004) and
       replaced by a tree of clock inverters with gate copies in compact clusters. Its
       insertion delay at ss is 3.523 ns at the placement estimate (run 006), 23 ps over the
       limit, and 3.464 ns on the routed layout with extracted parasitics (3.637 ns with the
       5% late derate). Run 007's tree, with smaller leaf groups and balanced port
       registers, gives 3.093 ns at the placement estimate but 3.604 ns routed and
       extracted, because its root and trunk runs are too heavily loaded (0.61 and up to
       1.25 ns of slew at ss), so R13 fails on run 007, and on run 008 at 3.844 ns, where
       the latest pins are port registers behind the balancing stages.
   * - R14
     - A ceiling of 76,000 cells lets the size check pass up to 114,000, and choosing W by cell
       count alone could drop W to 12. The count at W = 14 may come out at 45,000 to 50,000.
     - medium
     - No change to the limit. It is a ceiling at twice the estimate, because synthesis settings
       alone move the count by half, and W is chosen from the trial synthesis. The detection
       loss at the chosen W is recorded, and the planned size is corrected if the count stays
       far from 38,000.
     - The first synthesis count at W = 14, recorded in the run record "Run 001: first
       synthesis and the choice of W".
     - done, 81,770 cells at W = 14, far above the 45,000 to 50,000 expected. W = 12 (71,532
       cells) was chosen and the planned size corrected to about 72,000.
   * - R15
     - Lesser findings:

       * ``dout`` drives at most 27.6 fF
       * taps over empty rows add about 0.1 mm²
       * after a core reset alone the FIFO write side would replay stale samples
       * block floating point would give passes different scales
       * the combine needs four complex squares
     - low
     - All taken into the plan:

       * capture flops within 80 um of the macro
       * taps counted in the 44%
       * both FIFO halves reset together
       * fixed scaling
       * eight real squarers
     - Each item in order:

       * sign-off electrical check
       * the utilization script at the first placement
       * ``test=resets``, core reset alone in mid-stream
       * ``test=fullscale`` and every model comparison
       * ``test=workload`` against the model
     - the electrical check is not yet run. Run 006 placed SRAM read captures up to 162 um
       from their pins, and the placement stage now moves them in front of the pins (20.7 um
       at most on run 006's database). The utilization script gives 44.09% (run 006). The
       other three pass

Second review
-------------

A second reading of the plan against the requirements gave six more cases. Each held for the
design as it then stood, and each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R16
     - With ``rep_req_ready`` registered at the pin, a code generator that holds it high sees
       each request accepted twice. The second 256-chip answer fills the next step's buffer,
       that replica starts 157 chips early at S = 314, and the peak moves by 314 lags with no
       flag.
     - high
     - A valid and ready handshake. ``rep_req_ready`` clears ``rep_req_valid`` directly, so it
       is the second ``core_clk`` port without a pin register.
     - ``test=dwell ready=held`` holds ``rep_req_ready`` high from reset. Every run checks one
       transfer and one fill per request and ``rep_req_valid`` low after its transfer.
     - passes
   * - R17
     - The replica start follows only the sample count, so at 5 kHz a candidate found early in
       a 0.47 s search has moved 1.5 chips when its confirm dwell starts, and it moves 0.32 chip
       more during the dwell. The BOC prompt falls to zero at 1/3 chip.
     - high
     - Each candidate keeps its detection count. Every confirm step moves the replica start by
       the whole chips and the prompt lag by the half chip of the drift since detection,
       computed from the bin's NCO word.
     - ``test=confirm case=confirm_drift``, with bins at ±50 kHz and corrections up to ±7
       half chips, compares every corrected start chip with the model. The model study in
       ``model/drift_study.py`` finds the right rotation at +5 kHz only with the correction.
     - passes
   * - R18
     - With candidate c in slot c, a candidate in window 0 in slot 2 gets a replica from chip
       3,952 that spans two primary periods. When the secondary code changes sign between them
       the prompt falls to 9%, and the candidate is lost or gets the wrong rotation.
     - medium
     - Each candidate takes the first free slot whose start chip lies between 32 and 3,804,
       which keeps the replica and its drift correction inside one period.
     - The ``confirm_drift`` run, in which window 6 loses slot 15 to the margin and candidate 15
       takes slot 17. Every E1 confirm request must start at chip 3,836 or below.
     - passes
   * - R19
     - After a sample gap the sample count runs behind real time. A satellite at lag 200 in
       five clean passes comes back at lag 163 in the next five, the surface holds two
       half-height peaks, and no later packet carries a flag.
     - high
     - A gap after a contiguous run restarts the search from its first window and bin pair,
       clears passes, written bits, candidates and confirm results, and marks the first packet
       of the new round with the restart bit.
     - ``test=restart`` loses 10 samples in step 2 and matches the model's restarted search in
       full. ``test=resets`` checks one restart bit for each ``smp_rst_n`` pulse and FIFO
       overflow.
     - passes
   * - R20
     - ``reg_rst_n`` and ``smp_rst_n`` cleared core-domain handshake and FIFO flops
       asynchronously. Near a ``core_clk`` edge a register write's enable fell at different
       times at the 32 register bits, and the sample counter's enable could collapse mid-edge.
     - high
     - Both resets reach ``core_clk`` logic only through two-flop synchronizers
       (``sync_reset``) and change there only after a clock edge. The request toggle passes one
       stage more than the reset.
     - ``test=resets`` cuts a register write with ``reg_rst_n`` at 24 phases against
       ``core_clk`` and pulses ``smp_rst_n`` at 8. Each write is performed whole or not at all
       and none is replayed. The sign-off crossings check holds each raw reset to its
       synchronizer chain.
     - passes. A zero-delay simulation cannot show a race at an edge, and the bench may not
       look inside the design, so no check watches the internal resets themselves.
   * - R21
     - A packet due while ``rpt_tready`` is low, with an empty queue, enters the output
       register at L without the late bit and leaves 300 cycles later, so a channel that
       subtracts L is 3.75 chips off.
     - medium
     - The late bit moves to beat 1 and is set whenever beat 0 is not taken in its due cycle.
     - ``test=tready seed=1`` holds TREADY low 300 cycles past a due slot with an empty queue.
       The late bit of every packet is checked against the rule.
     - passes

Closure and hand-off findings
-----------------------------

These findings came from reading run 008's records, scripts and pictures after its full
sign-off run. Each has the run or check named with it. Runs 009 to 011 are analyses of run 008's
layout, runs 012 and 013 the two H-trees, run 014 the post-route ECO tried on run 008's layout,
and run 015 the layout with run 013's tree, its ECO stage and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The top of run 008's tree is one net: the root inverter drives 34 trunk buffers over
       0.33 pF, trunk runs reach 0.38 pF, and core_clk insertion is 3.844 ns at ss (limit
       3.5 ns), skew 1.741 ns, port skew 1.034 ns (limit 0.5 ns).
     - high
     - An H-tree of ``clkinv_8`` from a root at the pin, five levels cut at the channel centre
       and at the cluster medians, a stage budget in the specification's Clocking section. A
       reading of the specification and the script alone, by a reader who had no part in the
       tree, found the tap nets to the outer bank channels unbounded (up to 3.7 ns at ss in
       the worked cases), up to 16 gate copies per cluster where the budget counts six, no
       bound on taps per leaf, the budget taken at the shortest level lengths, and a port
       balance that never checks the 0.5 ns window. The double-width rule on the root and
       level nets kept the global router in its congestion passes (GRT-0273) and was taken
       off.
     - ``scripts/clock_insertion.tcl`` at ss on the routed, extracted layout, and the
       sign-off clocks check at ss and tt.
     - passes on run 024, the mended RTL's layout: 3.364 ns at ss (skew 0.921 ns) on the
       final layout with the sign-off run's parasitics, port skew 0.415 ns at ss and 0.248 ns
       at tt. Run 023, the first layout of the mended RTL, missed with 3.670 ns and port skew
       0.732 ns at ss, because the routing stage's last full route took its level-3 net round
       HIST (``clock_tree_112_out``) about 1,430 um where about 460 um would do, although the
       routes before it had kept the net beside HIST. Since commit ``59d30d6`` every global
       route of that stage is resistance-aware, and in run 024 the net keeps to HIST's west
       face with 0.147 pF of wire against 0.302 pF (record of run 024, which also gives the
       probes that chose this). Passed on run 021: 3.265 ns at ss
       (skew 0.760 ns) on the final layout with the sign-off run's parasitics, port skew
       0.343 ns at ss and 0.220 ns at tt. Five trees missed
       before it. Run 008's trunk gave 3.844 ns routed. Run 012's H-tree gave
       3.600 ns at the placement estimate and was not routed. Run 013's tree, which fixes the
       review's findings except the gate copies' load, gave 3.298 ns at the placement estimate
       and 4.067 ns routed and extracted in run 015. Port skew fell from 1.034 to 0.516 ns at
       ss (23 of 118 port registers over 0.5 ns) and passes at tt. Its level-3 net
       ``clock_tree_101_out`` starts in the peak-list logic, where met3 and met4 are full, and
       the global router takes it round (1,822 um against 553 um). Run 017 keeps the level
       nodes out of such crowded regions and gives 3.697 ns at the global-route estimate after
       the routing stage, with the latest path now round HIST, and port skew 0.565 ns at ss.
       It was not routed further, and the flow keeps run 013's tree. Run 016, the recorded
       sign-off of run 013's tree rebuilt from a clean build folder, measures 4.040 ns
       (skew 1.506 ns) and port skew 0.517 ns at ss, and its two remaining slew pins
       (0.865 ns) are on the same crowded level-3 net. On the fixed RTL's placement (run 018)
       the tree stage's load check refused a branch with six taps (0.299 pF), and a branch now
       feeds at most two (0.211 pF there, 0.226 pF in run 019). Run 019's routability-driven
       placement spreads the peak-list logic that the level-3 net was routed round. A probe of
       ``scripts/clock_insertion.tcl`` at its global-route estimate gives 3.583 ns (skew
       0.951 ns, against 3.860 ns for run 013's tree on run 015's placement). On run 019's
       routed layout, with the ECO stage's extraction (which gives run 016's 4.040 ns as
       sign-off's parasitics do), the probe gives 3.506 ns (skew 0.966 ns), 6 ps over the limit,
       with the latest pins behind gate copies (0.345 ns). Run 020 rebuilt the same tree and
       placement from a clean build folder, and the check on its final layout with the sign-off
       run's parasitics gives 3.518 ns (skew 0.984 ns), 18 ps over the limit, with the latest
       pin ``u_combine.offer_power[24]`` behind the combine group's gate copy (``sdlclkp_4``,
       0.346 ns after its cluster inverter). Port skew passes the sign-off clocks check at ss and
       tt on run 020, and its tree nets have no slew pin. Read on run 020's layout, coupling to
       the signal wires beside it made up 0.125 pF of the east level-1 net's 0.236 pF (on met3
       along the channel's centre line), and the level-3 net round HIST ran 1.7 times its
       shortest route with 378 um on met2. Run 021 (commit ``cd818dd``) gives the root and the
       level-1 to level-4 nets a spacing rule of one free track on each side at the default
       width; its global routes have no overflow, the east level-1 net's coupling falls to
       0.041 pF, the level-3 and level-4 nets round HIST stay on met3 and met4, and the latest
       pin (the same register) arrives 0.253 ns sooner, at 3.265 ns (record of run 021).
       The 3.1 ns aim at the placement estimate is not met (3.47 ns in the tree stage's
       report), since that estimate does not see the rule.
   * - C2
     - Ideas were judged by optimistic estimates: -0.020 ns of setup at the global-route
       estimate against -0.509 ns routed, and 3.128 ns of insertion at the placement estimate
       against 3.844 ns.
     - high
     - Wire resistance from the extraction rules that sign-off uses (max at ss, min at ff),
       capacitance fitted to run 008's extracted layout by layer, the routed layer mix for
       placement wires, and a detour factor of 1.27 on signal wires at placement, each with
       its origin in the flow settings.
     - Run 009, the same layout timed with each estimate and with sign-off's parasitics.
     - passes on run 008: setup within 0.040 ns and insertion within 0.115 ns at the
       global-route estimate, 0.111 ns and 0.057 ns at the placement estimate. On run 015 the
       global-route estimate gave -0.475 ns of setup against -0.479 ns routed. The placement
       estimate of the clock tree missed the routed insertion by 0.77 ns on run 015, where the
       global router takes two tree nets round the crowded peak-list logic and round HIST. Run
       017 judged its tree at the global-route estimate as well. On run 019 the global-route
       estimate was pessimistic: -0.551 ns of setup against +0.181 ns routed and extracted
       before the ECO (a port register at 5.1 ns of slew at the estimate), and 3.583 ns of
       insertion against 3.506 ns routed, so the setup figure misses the 0.1 ns aim there. On
       run 020, where the routing stage repairs its last route, the estimate gave +0.001 ns
       of setup against -0.009 ns routed and extracted before the ECO, within the aim, and the
       routed insertion with sign-off's parasitics is 3.518 ns. On run 021 the estimate is
       outside the aim again: +0.010 ns of setup against -0.203 ns routed and extracted before
       the ECO, on the sequencer path ``assign_state[0]`` to ``multiply_bin[2]``; the ECO takes
       that path to +0.130 ns. Run 021's record put the gap down to the spacing rule's earlier
       clock on the east side. That was wrong: a probe on run 021's routed database before the
       ECO (record of run 022), timed with a fresh global route and with its own extraction,
       splits the path's 0.273 ns of optimism into cell delays 0.285 ns faster in the estimate
       and launch and capture clocks 0.118 and 0.080 ns later (so the clock makes the estimate
       0.038 ns pessimistic). The cells are the buffers of the wide select net, whose long met3
       and met4 nets carry 17 to 24% more capacitance routed than estimated: the flow's met3 and
       met4 figures come from run 008's clock nets, and on run 021 the signal nets' own fit is
       23% higher on met3 and 8% on met4, the clock nets' 10% and 8% lower. Over the 20 worst
       routed paths the estimate is unbiased (mean +0.019 ns) but scatters from -0.438 to
       +0.467 ns path by path, and insertion is 0.171 ns over, outside its 0.15 ns aim. A trial
       with the signal fit on met3 and met4 takes the worst path's error to -0.007 ns but the
       mean to -0.207 ns and the insertion error to 0.445 ns, so no single figure per layer
       meets both aims. The global-route estimate takes its figures only per layer and corner
       (``set_layer_rc``); ``scripts/estimate_split_trial.tcl`` estimates the clock nets with
       their own fit and reads that part back over an estimate with the signal fit, and on the
       same database it is within 0.030 ns of routed setup and 0.015 ns of routed insertion,
       inside both aims, while reading the other worst paths up to 0.51 ns pessimistic. It is a
       correlation trial, not yet in the routing stage, since that changes every repair from
       there on and needs a new layout and sign-off. Listed as a weakness on run 021. On run
       024 the estimate is pessimistic by 0.150 ns: +0.009 ns of setup at the routing stage's
       last route against +0.159 ns routed, before the ECO, by the ECO stage's extraction
       (outside the aim), and 3.500 ns of insertion against 3.364 ns with sign-off's
       parasitics (within it).
   * - C3
     - Setup at ss misses by 0.509 ns on 9 sequencer endpoints (``assign_state[0]`` to
       ``next_lag[1]``). The path is 11.87 ns of data: 1.06 ns clock to output, 4.91 ns in
       12 logic cells, 5.66 ns in 12 buffers of a wide select net, and 0.24 ns of wire; the
       capture clock is 0.11 ns late, which helps.
     - medium
     - No RTL change. The buffers and the undersized gates on the path (an ``o211ai_4`` at
       0.97 ns of slew, ``nand2_1`` into 50 fF) are sizing work for repair. The post-route
       ECO sizes them on the extracted layout.
     - The sign-off slack check in both modes at every corner.
     - passes at run 021's recorded sign-off: +0.130 ns of setup at ss (the same sequencer
       logic, ``u_sequencer.assign_state[0]`` to ``u_sequencer.multiply_bin[2]``, which
       missed by 0.203 ns before the ECO) and +0.042 ns of hold at ff, all 45 slack items in
       both modes at every corner. At run 020's sign-off: +0.103 ns (``u_sequencer.next_bin[3]``)
       and +0.058 ns. Before its ECO the routed layout missed by 9 ps, and one
       sized cell took it to +0.115 ns. Run 016's sign-off had +0.197 ns and +0.024 ns. Before the ECO the routed layout missed by
       -0.479 ns (10 endpoints, the same sequencer paths). Run 014 had shown the same repair
       on run 008's layout (-0.509 to +0.081 ns) before routing.
   * - C4
     - 1,479 pins over 0.75 ns at ss, nearly all on nets that antenna diodes loaded after the
       last slew repair, 3 pins over their load.
     - high
     - Nets over 1 mm are buffered before routing (``-max_wire_length`` in repair), and the
       post-route ECO repairs slew and load on the extracted layout after every diode or
       buffer insertion, with an incremental route.
     - The sign-off electrical check at every corner in both modes.
     - passes at run 021's recorded sign-off (electrical 19 of 19 items, no pin over its slew
       or load limit at any corner in either mode; 30 slew pins before its ECO), and at run
       020's. Its routing stage repairs the last global
       route, which had left 116 slew pins, so the routed layout started the ECO with 29 (142 in
       run 019), 16 of them on one net where a ``nand2_1`` drives a gate 345 um away and 14
       antenna diodes; the ECO's sizing passes take its driver two sizes up. Run 016 passed on
       every data net and left 2 pins on one tree net. On run 015, 262 pins at ss before the ECO (10 at tt, none at ff, none over
       their load), and 54 at ss after its two rounds. Run 016's ECO also sizes up or buffers
       the drivers that the repair leaves. Its first try failed the cell-list check (ten
       ``buf_16``), and the stage of commit ``f63240a`` ends at 2 pins at ss in both modes,
       ``clock_tree_1010/A`` and ``clock_tree_1011/A`` at 0.865 ns, on the level-3 tree net
       that the router takes round the peak-list logic. No pin is over its load. The tree net
       stays with C1 and in the pending list.
   * - C5
     - One net over the antenna ratio after three repair rounds (net16309 on met1, 462.6
       against 400).
     - medium
     - As C4, and the ECO repairs what is left with diodes and a detailed route.
     - The sign-off antenna check.
     - passes at run 021's recorded sign-off. Detailed routing took the nets over the ratio
       from 303 to 23, 6 and 0 in three rounds, and the ECO repaired the 2 that its route left.
       Run 020 (351 to 0) and run 016 passed as well.
   * - C6
     - 196 global-route overflows, most in capacity-0 tiles along the top edge of
       ``u_hist``, let through to detailed routing.
     - high
     - The global router blocks met2 and met4 across an SRAM in every tile row that the
       macro touches, and the first cell row above ``u_hist`` and ``u_snap`` sat in that row.
       Each SRAM now stands with the tile boundary beyond each edge inside its halo, and the
       routing stages stop on any overflow.
     - Run 010, the global-route report and the congestion map (``runs/010-congestion.png``).
     - passes. Run 010's placement and repaired database route without overflow (without
       timing), and so does every global route of run 015's routing stage (timing-driven,
       after repair and after antenna repair). Both refusals were seen to fire on run 008's
       databases, and the refusal after the antenna repair stopped run 018, whose diodes left
       12 one-track overflows in the peak-list logic (19 after a whole new route). Run 019
       places routability-driven: its first route and its route after repair are clean, and a
       new route clears the 14 that the antenna repair leaves, so its checkpoint has none
       (records of runs 018 and 019).
   * - C7
     - The scan_in bound of commit ``bc595c7`` was not on a layout, and the pending list held
       a stale DRC row.
     - medium
     - The stale row was removed. Every row of the pending list carries a figure of the last
       full run (run 008) or of the run it names.
     - The sign-off constrained check on the next layout.
     - passes. All 19 items of the constrained check pass at run 021's recorded sign-off and
       at run 022's (the same layout rebuilt from a clean checkout), and the pending list is
       empty since run 021 passed its one row (clock insertion).
   * - C8
     - The last violations were left to reruns of routing.
     - medium
     - ``make eco``: a post-route ECO stage between detailed routing and fill. Each step runs
       in an OpenROAD session of its own: extraction at ss and ff, slew, load, setup and hold
       repair with an incremental global route of the touched nets, detailed routing, antenna
       repair, two rounds, and a final report. The cell-list check runs on its checkpoint.
     - Run 014 on run 008's layout, run 015.
     - passes on run 015. The stage's own extraction rewrote the routed wires, which was the
       cause of DRT-1010 in run 014, and a second route in the session of a failed one kept
       about 3,900 shorts. Both are avoided by running each step in a session of its own. The
       stage routed two rounds to 0 violations, with 264 and 27 cells changed. In run 016 the
       cell-list check on its checkpoint fired on ten ``buf_16`` from the new sizing step, as it
       must. The stage of commit ``f63240a`` passes it on run 016's ECO and final checkpoints
       (11,094 s, two rounds, 291 and 13 cells changed). In run 019 the detailed route of the
       first round (546 nets) took 11,263 s, most of it in passes that ran on one thread, and
       commit ``cdcccf5`` keeps each routed round with a content stamp so that a stopped stage
       starts again at its first unsaved round. Run 020 found the cause of the slow routes: with
       10% margins ``repair_design`` changed 74 cells for 13 nets, and the legalized upsizes in
       the crowded logic moved cells by up to 73.7 um onto routed wires, so the route's
       violations gathered in a few regions that the router's passes take one at a time
       (7,511 violations after the first pass, 1,514 after the tenth, stopped). With 2% margins
       (the extraction is the sign-off extraction's), repeated sizing passes and setup repair by
       sizing alone, the stage changed 13 cells, routed them in 319 s and ended in 11 minutes
       with no slew, load, setup, hold or antenna miss (run 020). In run 021 it changed 16
       cells, the sequencer path's among them, and ended in 12 minutes with no miss; run 022,
       from a clean checkout, changed the same 16 cells in 14 minutes.
   * - H1
     - The hand-off views extracted every corner with one RC model and wrote the SDC of
       ``func`` alone.
     - medium
     - ``make handoff`` extracts each corner with its own rules, writes Liberty at ss, tt and
       ff in sessions of their own, and writes a stand-alone SDC for each mode and corner.
     - Runs 011, 015 and 016, the views read back in fresh sessions.
     - passes on run 008's layout (run 011), on run 015's after its ECO, on run 016's final
       layout, on run 020's, and on run 021's, whose 17 views pass the view check and whose flat
       read-back gives +0.130 ns of setup at ss and +0.075 ns of hold (a removal check) at ff
       in ``func``, the sign-off figures (sign-off's worst hold, +0.042 ns, is in ``shift``,
       which the read-back does not time). Since commit ``adb6e9d`` the read-back also
       reports the worst port paths of each interface and fails when one has none (seen to
       fail with the ``smp_*`` input delays taken out of the SDC); on run 021's views the
       tightest are ``rpt_tready`` (+0.323 ns setup at ss) and ``smp_data[5]`` (+0.111 ns hold
       at ff), record of run 022. Run 022's clean build gave the same 17 views (``HANDOFF PASS``)
       and the same read-back. The Liberty
       models ignore the SDC's derates (0.32 ns optimistic on input setup at ss in run 011),
       which the integration notes state, and are 2.9 ns pessimistic on ``scan_out`` setup in
       ``func`` (cause not looked into).
   * - H3
     - The interface document left the outcome of requests that meet unstated in several
       cases (register writes during a dwell, STOP in a step, resets of one domain during a
       transfer on another, late or short replica windows).
     - medium
     - The document states each outcome, and the bench checks each case it can reach.
     - Checks in six bench runs, each seen to fail once with ``+bad=NAME``.
     - passes at commit ``1e7c06b``. Two checks failed on the earlier RTL: a write cut by a
       core reset was acknowledged but lost (5 of 24 points), and a chip offered after an early
       ``rep_last`` was lost, so every later step was replica late. The register side now
       requests such a write again, and ``rep_ready`` falls at the edge that takes a chip with
       ``rep_last``. The gate-level runs fail on the netlists of runs 015 and 016, which
       predate the fix, and pass on both netlists of runs 020 and 021. With ``rep_ready`` now falling on time, a 257th chip from the generator
       leaves every later fill holding the window of the request before its own, and those
       steps are reported clean against the wrong code window until a core reset. The
       interface document states that outcome, the bench checks each fill at the pins
       (``+bad=aligned`` fails it), and the block cannot flag it, which is listed as a weakness
       in ``tb/README.rst``.
   * - H4
     - Six mutants survived, and the latency check accepted L + 7 to L + 13.
     - medium
     - The window that the sample crossing allows, L + 9.0003 to L + 10.0003, derived in the
       specification's Report latency section and checked by the bench. New cases for
       mutants 105 and 107.
     - The bench with ``+stream_delay=1`` fails every packet. Mutant run at commit
       ``3c44a58``.
     - passes. 29 of 30 and 17 of 20 caught. Mutants 0, 109 and 111 change no port by a
       reading of the RTL, and 104 needs a search of 4,096 steps.
   * - H5
     - CI took 39 minutes, against an aim of 20.
     - low
     - Mutants, bench and coverage in lanes of their own, and a CI placement that keeps the
       electrical repair, so that the floorplan and cell-list checks run on it and the full
       placement leaves CI.
     - ``.ci/run`` from an empty build folder, and each lane timed on its own.
     - passes, but misses the aim. With ECO 1's bench, whose ``l1c`` run now simulates 107 ms,
       ``.ci/run`` took 39.6 minutes (2,373 s) at ``557da2d`` from a fresh clone, every lane
       passing (mutants 2,370 s, bench 1,048 s, coverage 1,104 s), beside run 026's sign-off run.
       On the machine of run 025 it took 25.6 minutes
       (1,536 s) at ``3164f16`` and 26.4 minutes (1,583 s) at ``eb66bca`` from fresh clones, every
       lane passing, on a machine that lays the block out about half as fast. On the machine
       before it, ``.ci/run`` took 12.7 minutes (762 s) at commit ``f2b48f7``
       from a fresh clone, an empty build folder and an empty ``HOME``, every lane passing;
       13.4 minutes (805 s) from a fresh clone, an
       empty build folder and an empty ``HOME`` at commit ``ba3233b``, every lane passing, the
       mutant lane setting the time (804 s); 13.9 minutes (832 s) at commit ``6d22106``, the
       same way, and 16.3 minutes (975 s) at ``ece15d0`` with the same checks; 12.5 minutes (753 s) at commit ``0566e2b``. On the earlier machine the aim was
       missed by three to six minutes (26.1 minutes at the landing of ``46b12a9``, with the same
       checks), and the bench runs there took about twice as long. ``.ci/run`` took 22.9 minutes
       (1,375 s) from an empty build folder and an empty ``HOME`` at commit ``82f320d``, every
       lane passing, with the flow's global-routing stage beside it. The mutant lane sets the
       time (1,372 s: the testbench built and run unmutated, then the 52 mutants on twelve
       cores). With the mutants on seven cores, at ``366a7b3``, CI took 30.2 minutes.

Findings on the frozen RTL
--------------------------

These faults of the frozen RTL were found by reading it against the interface document after
release 1.1. Each needed an RTL change (commit ``2e9cb1a``). Run 023 laid it out and missed
the port skew and the clock insertion delay at ss (review item C1), and run 024 lays it out
again with resistance-aware global routes and signs it (see the README). F4 was found on
release 1.2 and is mended by ECO 1 on that release's layout (``eco/eco1``, runs 026 and
027).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - ``core_rst_n`` falls inside the setup window of the ``reg_clk`` edge that takes an
       acknowledge. The register side's copy of the reset falls with the pin and fed 35
       handshake flops as data, so ``reg_ack`` could rise while the request toggle flipped for a
       second performance (an acknowledged START then starts another search), or ``reg_rdata``
       could load only in part. The core half took the register file's ready flag the same way.
     - high
     - The held-off state is taken one ``reg_clk`` flop after the copy, and the acknowledge one
       flop later than before, so the handshake decides from state that changes only at edges.
       The core half takes the ready flag through one flop. An acknowledge can now still rise
       at the first ``reg_clk`` edge after the pin falls, for an access performed before the
       reset, and the interface document's Resets tables say so.
     - ``make reset-data``, which finds 35 ``reg_clk`` and 3 ``core_clk`` flops that take a
       reset-state flop as data on the released RTL and none on the mended one, and fails its
       bad input. The sign-off crossings check does not judge this (a same-clock use behind a
       reset synchronizer). The core-reset sweep of ``test=registers``, whose nine added points
       fail a port that acknowledges one edge later.
     - passes at ``59d30d6``: ``make reset-data`` and every bench run, and on run 024's
       netlists the gate-level runs
   * - F2
     - After an E1 search that ends with 16 candidates, CONTROL = 0x1 and then a STATUS read as
       the next access. The read returns 0x105 (16 candidates) and CAND_POS c, CAND_POWER c and
       CONFIRM c the old entries for about 36 core cycles, because the list and results were
       cleared only in the second setup step.
     - medium
     - START clears them in its own cycle, and a continuous round when it ends.
     - ``test=dwell ready=held`` and ``test=restart`` read STATUS or the list as the first
       access after three STARTs. Each fails on the released RTL. No START check reads CONFIRM
       first, because the bench's only confirm results are cleared by the restart in
       ``test=confirm case=confirm_drift`` before its second START (since commit ``73ea080``), so
       START's clear of the confirm results is not observed.
     - passes at ``59d30d6``, and on run 024's netlists
   * - F3
     - A sample gap restarts a search that holds 16 candidates. The list, the confirm results
       and the newest result of beat 1 were cleared about 36 cycles after the gap instead of at
       the first step of the new round, so a running step's packet lost its beat-1 result
       (result valid 0 where candidate 3's result was due) and the list read empty too early.
     - medium
     - A restart no longer clears anything in its setup. The clear at the first step of the new
       round, which was already there, is the only one.
     - ``test=restart`` reads STATUS 1,000 cycles after a gap between steps and after one in a
       last clean pass, and around the new round's first step. ``test=confirm
       case=confirm_drift`` checks beat 1 of the step that runs at a gap in the dwell. Each
       fails on the released RTL. Since commit ``73ea080`` that run also lets the new round's
       first step run and checks that CONFIRM 13 holds its result until then and reads 0 after
       it, with the list, and that the step's beat 1 is 0. Two changes of the RTL that leave the
       results or the newest result in place fail it, as does its ``+bad=restart_clear`` input.
     - passes at ``59d30d6``, and on run 024's netlists. The bench of ``73ea080`` passes the
       sign-off bench check and CI, and was not run on the netlists
   * - F4
     - An E1 search with CONFIRM and CONTINUOUS (CONTROL = 0x15) ends its first round with 16
       candidates. The last candidate's rotations finish about 420 cycles after its final
       packet is due, and the round end cleared the newest result of beat 1 one cycle later, so
       no packet ever carried that result. The next round's packets had result valid 0.
     - medium
     - The newest result has a clear of its own, raised at START and at a restart's first step
       only, so it stays across the end of a continuous round. The candidate list and the
       CONFIRM registers are still cleared there.
     - ``test=l1c`` runs the ``confirm`` case again with CONTINUOUS set (ECO bench). Every
       packet of the second round must carry the first round's last result in beat 1, which
       fails on release 1.2's RTL. The run also reads the CONFIRM registers, STATUS and the
       list as 0 after the round end.
     - passes on ECO 1 (run 027, signed off at ``87db0d3``), bench and netlists

Run time and mutants
--------------------

The bench check records 147 to 180 s for the twelve runs (81 s at run 020's sign-off and 78 s at
run 021's, on another machine of the same kind), most of it in the ``confirm_drift``
run, whose 25 periods and second dwell are 108 ms of simulated time. That is over the 40 s that
the sign-off tool suggests, above which gate-level simulation and mutant runs become slow.

The mutant runs at commits ``3c44a58`` and ``1e7c06b`` met both bars, with 29 of 30 mutants
caught over all modules and 17 of 20 in the control logic, and the CI run at ``366a7b3`` passed
the check again. The survivors (0, 104, 109 and 111) are listed in the top-level testbench
notes.
