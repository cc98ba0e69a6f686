Run 026: ECO 1, the newest confirm result kept across the end of a continuous round
==================================================================================

In a continuous search with CONFIRM, release 1.2 never delivered the last confirm result of a
round. The round can end only once the last candidate's rotations are done, about 420 cycles
after that candidate's final packet is due, and the round end raised ``confirm_clear``, which
cleared ``newest_valid`` with the stored results in the next cycle. No packet could carry the
result, and the next round's packets had result valid 0 in beat 1 until its own dwell computed
one.

The RTL is frozen and laid out, so the mend is an ECO on release 1.2's final database (run
024's layout, rebuilt as run 025 from an empty build folder on this machine). ``rtl/`` and
``tb/`` keep release 1.2. ``eco/eco1/rtl.patch`` adds ``confirm_clear_newest``, which the
sequencer raises with ``confirm_clear`` at START and at the first step after a restarting gap
but not at a round end, and the confirm unit clears ``newest_valid`` on it alone.
``eco/eco1/tb.patch`` adds the continuous confirm search to ``test=l1c``. ``make eco-signoff
THREADS=14 ECO_SIGNOFF_ARGS=--record`` at commit ``557da2d`` built and signed it, on
2026-12-24.

The edit
--------

The patched RTL was synthesised by the flow's own synthesis (75,638 cell lines in the netlist
against 75,301, since ABC maps the two changed units afresh). ``scripts/eco_cones.py`` copies
only the cones of the two registers that the patch changes, ``u_confirm.newest_valid`` and the
new ``u_sequencer.confirm_clear_newest``, back to register outputs and to named nets that the
base database holds (``u_sequencer.step_launch``). Buffer chains are passed through, so the cones
come to 8 gates and the new register, where a copy back to register outputs alone took 149
gates (the 32-bit boundary compare behind ``step_launch``). The new register takes the clock
leaf and reset of ``u_sequencer.confirm_clear``. ``eco/eco1/edit.tcl`` then places the new cells
by their nets' mean place with every other cell locked, and removes the two gates that only fed
the old ``newest_valid`` input::

   eco: 9 cells added, 2 removed
   eco: removed _080392_ (sky130_fd_sc_hd__nor2_1)
   eco: removed _080391_ (sky130_fd_sc_hd__nor2_1)
   eco: 33 nets lose their wires
   eco: edit.tcl took 77 s, exit 0
   eco: eco_route.tcl took 523 s, exit 0
   eco: 4 antenna nets before repair
   eco: eco_route.tcl took 545 s, exit 0
   eco: 0 antenna nets before repair

The flow's own post-route ECO stage (``flow/eco.tcl``) then ran unchanged on the routed edit.
Its first extraction found 27 slew and 4 load pins, which its two rounds repaired::

   eco: round 0 start: slew 27 load 4 setup 0.149 hold 0.080 antenna nets 0
   eco: round 1 start: slew 8 load 0 setup 0.146 hold 0.080 antenna nets 0
   eco: final: slew 0 load 0 setup 0.146 hold 0.080 antenna nets 0
   eco: droute took 1166 s
   eco: eco took 2300 s

The 27 slew pins at the start were not traced to their nets. The base's final stage gave 0, so
they come from the 33 rerouted nets and their diodes, and no check after the repair finds any.

Sign-off
--------

``signoff run signoff/dracaena_acq_eco1.toml -j 14 --record``, from ``make eco-signoff``::

   PASS  equiv        6 of 6 items passed, 591 s
   PASS  frozen       7 of 7 items passed, 652 s
   PASS  bench        17 of 17 items passed, 768 s
   PASS  coverage     3 of 3 items passed, 1147 s
   PASS  slack        45 of 45 items passed, 2961 s
   PASS  clocks       22 of 22 items passed, 3849 s
   PASS  rtl          6 of 6 items passed, 5113 s
   PASS  drc          3 of 3 items passed, 5190 s
   PASS  mutants      2 of 2 items passed, 5410 s
   PASS  gatesim      24 of 24 items passed, 5624 s
   figures: bench_step_cycles=11701 synth_cells=75638 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.936e+05 wire_length_um=4.7079e+06 power_mw=184.94 period_ns=12.218 setup_slack_ns=0.14597 hold_slack_ns=0.079944 timed_endpoints=46449
   SIGNOFF PASS dracaena_acq-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (lock, design, size, structure, antenna, crossings, grid,
placement, lvs, power, electrical, parasitics, corners, ir, macros, constrained, exceptions, sdc,
routing, goals). The record check wrote the run's 14 figures to ``runs/signoff.csv`` under
``dracaena_acq-eco1``. The frozen check counts 17 cells added, 2 removed, 1 resized, none moved
and 121 nets rerouted. Against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 024)
     - ECO 1 (run 026)
   * - Setup at ss (ns)
     - +0.158
     - +0.146, the same path
   * - Hold at ff (ns)
     - +0.080
     - +0.080
   * - ``core_clk`` port skew at ss (ns)
     - 0.415
     - 0.415
   * - Clock insertion at ss (ns, own check)
     - 3.364
     - 3.364, 8,056 pins
   * - Wire (mm) and vias
     - 4,705 and 654,448
     - 4,708 and 654,739
   * - IR drop, power
     - 0.541%, 184.9 mW
     - 0.541%, 184.9 mW
   * - Coverage, lines and branches
     - 98.22% and 97.24%
     - 98.75% and 97.61%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20 (109 set aside)

The own checks on the ECO's layout passed, and each bad input of the base's checks failed as it
must::

   SCAN PASS: chain lengths 1043 1043 1042 1042 1042 1042 1042 1042
   clock_insertion: core_clk pins 8056 insertion max 3.364 ns (3.532 ns with the late derate) min 2.443 ns mean 2.882 ns skew 0.921 ns
   CLOCK INSERTION PASS
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   RESET_DATA PASS
   check_floorplan: PASS on build/flow/scan.odb

Hand-off views
--------------

``make eco-handoff`` after the sign-off run wrote the 17 views, which pass their check
(``HANDOFF PASS: 17 views in build/eco1/layout/handoff``, SPEF of 92,413 nets with 812.8 pF at
tt and 724.5 pF at ff). ``make eco-handoff-readback`` read them back at ss and ff::

   readback: flat func ss_100C_1v60 setup: 0.146 ns, u_peak.valid[12]$_DFFE_PN0P_/Q to u_sequencer.start_count[21]$_DFFE_PN0P_/D
   readback: flat func ff_n40C_1v95 hold: 0.080 ns, u_combine.value_odd[4]$_DFF_P_/Q to u_combine.u_power_prn_odd.power[0]$_DFF_P_/SCD

CI
--

``.ci/run`` from a fresh clone of ``557da2d``, an empty build folder and an empty ``HOME`` passed
every lane in 39.6 minutes (2,373 s: mutants 2,370 s with 29 of 30 and 17 of 20, bench 1,048 s,
coverage 1,104 s), beside this sign-off run.

The bench case
--------------

The ``l1c`` run now takes the ``confirm`` case from a core reset with CONTINUOUS set. Its first
round is compared with the model, then the CONFIRM registers, STATUS and the candidate list must
read 0 after the round end, and every packet of the second round must carry candidate 15's
result (rotation 6, magnitude 250) in beat 1. On release 1.2's RTL with the ECO's bench, eleven
runs pass and ``l1c`` fails with one check::

   BENCH FAIL: step 404 of round 2 carries result valid 0 candidate 0 rotation 0 magnitude 0, expected round 1's last, valid 1 candidate 15 rotation 6 magnitude 250

The round-end clears were seen to fail on a copy of the patched RTL changed by hand outside the
project, in which the stored results clear only on ``confirm_clear_newest`` and a continuous
round end raises no ``peak_clear``. The ``l1c`` run alone then failed 51 checks, among them::

   BENCH FAIL: CONFIRM 15 after the end of a continuous round: register 0x4f reads 0x860000fa, expected 0x00000000
   BENCH FAIL: STATUS after the end of a continuous round: register 0x02 reads 0x00000107, expected 0x00000007
   BENCH FAIL: CAND_POS 0 after the end of a continuous round: register 0x20 reads 0x8100012c, expected 0x00000000

The same patch rounds the bench's core period for the near-edge test to 12,218 ps. It added
half a picosecond before a cast that already rounds, took 12,219 ps, and let the phase slip by
1 ps a cycle, so the 5 ps exemption of the late-bit rule fell on packets at random. The new case
met a real near-edge capture that the wrong period did not exempt.

The ``l1c`` run now simulates 107 ms in about 90 s, as long as ``confirm_drift``, and the twelve
runs take about twice as long at the gate level and in the mutant runs.

Not run
-------

* The sign-off command's ``--release`` run on this layout.
* The floorplan and scan check on the ECO's layout. It ran on release 1.2's stitched database,
  and the new register ``u_sequencer.confirm_clear_newest`` is on no scan chain.
* The nets of the 27 slew and 4 load pins after the edit's route were not traced.
* The round-end clear checks failed on a hand-changed RTL that was not kept.
