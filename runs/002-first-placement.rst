Run 002: first placement, W = 14
================================

The first full placement ran ``make place`` at W = 14 (flow scripts as first written,
timing-driven global placement, ``repair_design``, detailed placement), and its timing
was read at ss_100C_1v60 with the 5% derates, 0.37 ns of setup uncertainty and
placement parasitics. The global placement alone took 2,172 s and the stage 2,323 s.

From ``build/flow/place.log``::

   tns max -68.668
   wns max -2.295
   worst slack min 0.302

Every endpoint below -0.3 ns fell in three groups (worst path per group, from an
OpenSTA pass over the placed database, ``find_timing_paths -slack_max -0.3``)::

   -2.295  32 endpoints  u_sequencer.plan_state[2] -> u_reg_port.core_rdata[*]
   -0.995   7 endpoints  u_sample_fifo.smp_active_core -> u_snapshot.run_length[*]
   -0.827  19 endpoints  u_spectral.u_cross.busy -> u_butterfly_{a,b}.u_multiply.*

All three are control paths, not datapath. The first runs the sequencer's candidate
read request through the peak list's read mux and the register file's read mux into the
register port in one cycle. The second runs the FIFO's gap flag through the pop decision
back into the contiguous-sample counter. The third is the cross-spectrum select of the
shared multipliers, one flop with a fanout of 314.

Fix (commit "Timing: registered register-file reads, FIFO gap flag and cross-spectrum
select"): register-file reads return one cycle later from a captured peak entry, the gap
flag no longer depends on the pop, and each butterfly holds its own registered select.
The sign-off bench still passes its 11 runs after the change. Run 003 places the fixed
RTL at W = 12.

The hold side was clean at placement (worst +0.302 ns, ideal clocks). Not checked here:
the clock tree, routing and any corner other than ss.
