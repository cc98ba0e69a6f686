Run 022: the sign-off from a clean checkout, and two probes on run 021's layout
===============================================================================

Run 021 was signed by ``make signoff`` in a build folder whose stages up to scan stitching came
from run 020, and a separate ``make gds`` from an empty build folder showed that its final DEF
and netlist come out the same. Run 022 makes the claim in one step: ``make signoff
SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone of commit ``251131e`` with an empty build
folder (a link to ``/var/cache/dracaena-r022``), started at 02:01 UTC on 2026-12-23.

Two probes ran beside it on run 021's databases, each on four threads or fewer: a path-by-path
correlation of the global-route estimate against the routed layout before the ECO (review item
C2), which corrects the cause that run 021's record gave for its setup gap, and the read-back
of run 021's hand-off views with the worst port paths of each interface.

The clean sign-off
------------------

The run took 156 min 50 s and ``make`` exited 0. The stage lines (placement on eight threads,
routing on 14, as the settings pin them)::

   flow: synth took 61 s
   flow: floorplan took 5 s
   flow: pdn took 15 s
   flow: place took 840 s
   flow: scan took 132 s
   flow: cts took 57 s
   flow: repair took 65 s
   groute: the global route after repair has no overflow (met1 0 met2 0 met3 0 met4 0)
   groute: the last global route has no overflow (met1 0 met2 0 met3 0 met4 0)
   flow: groute took 696 s
   flow: detailed_route took 1111 s
   [INFO ANT-0002] Found 303 net violations.
   [INFO ANT-0002] Found 23 net violations.
   [INFO ANT-0002] Found 6 net violations.
   [INFO ANT-0002] Found 0 net violations.
   flow: droute took 2649 s
   eco: round 0 start: slew 30 load 0 setup -0.203 hold 0.042 antenna nets 0
   eco: 16 cells changed, 28 cells in their row that touch them (themselves included)
   eco: final: slew 0 load 0 setup 0.130 hold 0.042 antenna nets 0
   flow: eco took 835 s
   flow: final took 18 s

5,373 s of stages from synthesis to the final layout, with the probe sessions below (up to
eight threads) beside placement, scan stitching and the routing stage's global routes. The netlists of every stage from synthesis to
the final layout have the same SHA-256 as run 021's (``synth.v`` ``9f4cf33c…``, ``groute.v``
``e9f30966…``, ``final.v`` ``8885c44a…``), and so has the final DEF without its date line. The
cell-list check passed at all 11 checkpoints.

The sign-off command::

   SIGNOFF PASS dracaena_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_step_cycles=11701 synth_cells=75276 die_area_um2=7.9625e+06 core_area_um2=7.8402e+06 cell_area_um2=7.8983e+05 wire_length_um=4.6633e+06 power_mw=184.32 period_ns=12.218 setup_slack_ns=0.1302 hold_slack_ns=0.041843 timed_endpoints=46395 exceptions=16 excepted_endpoints=305 max_delays_ns=12.218

``--record`` rewrote ``runs/signoff.csv`` with the same figures, so the file is unchanged. The
project's own checks::

   scan_shift: 1142 cycles, 809 output bits with 0 errors, 133360 flop states with 0 errors
   SCAN PASS: chain lengths 1042 1042 1042 1042 1042 1042 1042 1041
   clock_insertion: core_clk pins 8054 insertion max 3.265 ns (3.428 ns with the late derate) min 2.505 ns mean 2.822 ns skew 0.760 ns
   XCHECK PASS: 200 core cycles after reset, no control output unknown
   check_floorplan: PASS on build/flow/scan.odb

and each bad input failed as it must (a turned macro and a broken chain in the floorplan and
scan check, a tree over the insertion limit at 8.582 ns, two corrupted scan runs, the netlist
with cells off the list, and a design never reset in the four-state check). So one ``make signoff`` from a clean checkout builds run 021's layout
and signs it off, with the figures that run 021 recorded.

Probe: where the global-route estimate gap of run 021 comes from
----------------------------------------------------------------

Run 021's routing stage reported +0.010 ns of setup at its global-route estimate, and the
routed database before the ECO had -0.203 ns on ``u_sequencer.assign_state[0]`` to
``u_sequencer.multiply_bin[2]``. Run 021's record put the gap down to the spacing rule: an
estimate that does not see the rule would time the east side's capture clock too late. That was
reasoned from the clock arrivals of the routed path alone, not measured against the estimate.

Here run 021's ``droute.odb`` (the routed database before the ECO, the netlist that both sides
time) was extracted with ``flow/eco_extract.tcl`` (sign-off's rules and via resistances), and
``scripts/timing_correlation.tcl`` timed it twice with the flow's settings: once with that
SPEF, and once with a fresh global route and its estimate, as the routing stage makes it (and
once with the placement estimate). ``scripts/timing_correlation.py table`` then splits the
difference on the 20 worst routed setup paths::

   parasitics                        WNS    error  insertion    error    mean    error
   spef                           -0.203    0.000      3.261    0.000   2.820    0.000
   global_route                   -0.020    0.183      3.432    0.171   2.975    0.155
   placement                       0.028    0.230      3.301    0.040   2.960    0.140

   global_route: estimate minus routed on the reference paths (ns), + is optimistic for slack
   endpoint                                          routed    slack   launch  capture     cell     wire    setup     crpr
   u_sequencer.multiply_bin[2]$_DFFE_PN0P_           -0.203    0.273    0.118    0.080   -0.285   -0.027   -0.004    0.004
   u_sequencer.next_bin[2]$_DFFE_PN0P_               -0.133    0.260    0.118    0.091   -0.253   -0.027    0.004    0.004
   u_sequencer.next_lag[8]$_DFFE_PN0P_                0.191    0.467    0.118    0.085   -0.465   -0.021    0.011    0.004
   u_report.drop_count[13]$_DFFE_PN0P_                0.248    0.044    0.141    0.126   -0.061    0.001   -0.002    0.000
   u_sequencer.start_count[19]$_DFFE_PN0P_            0.377   -0.202    0.090    0.123    0.232   -0.005   -0.012    0.004
   orm.u_butterfly_a.u_multiply.rr_high[11]$_DFF_P_   0.418   -0.438    0.130    0.172    0.488   -0.001    0.000    0.007
   mean                                                        0.019    0.115    0.115   -0.004   -0.015   -0.003    0.004

(six of the 20 rows; the launch, capture, cell and wire columns are estimate minus routed of
each part, so a later capture or an earlier launch or faster cells are optimistic). This fresh
global route gives -0.020 ns where the stage's own route gave +0.010 ns.

On the worst path the estimate is 0.273 ns optimistic, and the clock is not the cause: the
estimate puts the launch clock 0.118 ns and the capture clock 0.080 ns later than routed, which
is 0.038 ns pessimistic. The cells of the data path are 0.285 ns faster in the estimate. Pin by
pin, the difference sits on the buffers of the wide select net and its neighbours, whose nets
run long on met3 and met4 and carry more capacitance routed than estimated, although their
detailed routes are shorter than their global routes::

   driver              routed pF  estimate pF  routed/estimate  delay difference (ns)
   _080376_/X            0.1030      0.0881        1.17             -0.044
   _080385_/X            0.2221      0.1898        1.17             -0.049
   wire18194/X           0.1984      0.1673        1.19             -0.062
   _080386_/X            0.0664      0.0567        1.17             -0.041
   wire18160/X           0.1468      0.1180        1.24             -0.043
   _082660_/Y            0.0628      0.0518        1.21             -0.058

(``_080385_``'s net ``_018744_`` is 1,173 um in the global route and 991 um routed, 714 um of it
on met3 and met4.)

The flow's capacitance per um comes from run 008's fit, with met3 and met4 taken from the clock
nets (``flow/load.tcl``). ``scripts/layer_rc_fit.py`` on run 021's final layout against
sign-off's ss SPEF gives, in pF/um by length alone:

.. list-table::
   :header-rows: 1

   * - Layer
     - Flow (ss)
     - Signal nets (89,474)
     - Clock nets (2,683)
     - Nets with a non-default rule (59)
   * - met1
     - 1.7709e-04
     - 1.7806e-04
     - 1.4933e-04
     -
   * - met2
     - 1.6790e-04
     - 1.6576e-04
     - 2.2408e-04
     -
   * - met3
     - 1.8402e-04
     - 2.2661e-04 (+23%)
     - 1.6604e-04 (-10%)
     - 1.6341e-04 (-11%)
   * - met4
     - 1.7756e-04
     - 1.9229e-04 (+8%)
     - 1.6419e-04 (-8%)
     - 1.6094e-04 (-9%)

The 59 nets are the 55 tree nets of the spacing rule and four nets of the ``smp_clk`` and
``reg_clk`` trees with the clock-tree tool's own rule. So the estimate's one figure per layer is
low for signal wires on met3 and high for clock wires on met3 and met4, and the spacing rule
widened the second gap.

A trial sourced after the flow's settings put the signal fit on met3 and met4::

   set_layer_rc -layer met3 -resistance 2.32242e-04 -capacitance 2.2661e-04
   set_layer_rc -layer met4 -resistance 2.32242e-04 -capacitance 1.9229e-04

and gave::

   parasitics                        WNS    error  insertion    error    mean    error
   global_route_signal_met34      -0.210   -0.007      3.706    0.445   3.174    0.354

   u_sequencer.multiply_bin[2]$_DFFE_PN0P_           -0.203   -0.007    0.301    0.283    0.009   -0.018   -0.004    0.006
   orm.u_butterfly_a.u_multiply.rr_high[11]$_DFF_P_   0.418   -0.492    0.315    0.351    0.543   -0.000    0.000    0.014
   mean                                                       -0.207    0.313    0.306    0.213   -0.009   -0.004    0.007

Over the 20 paths the slack error of the flow's estimate runs from -0.438 to +0.467 ns (mean
+0.019, standard deviation 0.242), with the trial's from -0.504 to +0.142 ns (mean -0.207,
standard deviation 0.207), and the placement estimate's from -0.391 to +0.319 ns (mean -0.027).
The trial meets the 0.1 ns aim on the worst path but moves the mean 0.2 ns pessimistic and the
insertion error to 0.445 ns.

A second trial, ``scripts/estimate_split_trial.tcl``, gives the clock nets and the signal nets
their own met3 and met4 figures. The global-route estimate takes one figure per layer and
corner (``set_layer_rc``), so the trial estimates the design with the clock nets' fit, writes
the 2,683 clock nets' part of that estimate out (``scripts/spef_subset.py``), estimates again
with the signal nets' fit and reads the clock part back over it::

   estimate_split_trial: 2683 clock nets
   spef_subset: 2683 of 92156 nets kept

   parasitics                        WNS    error  insertion    error    mean    error
   global_route_estimate_split_trial   -0.233   -0.030      3.246   -0.015   2.826    0.006

   u_sequencer.multiply_bin[2]$_DFFE_PN0P_           -0.203   -0.030   -0.026   -0.063    0.006   -0.018   -0.006    0.001
   orm.u_butterfly_a.u_multiply.rr_high[11]$_DFF_P_   0.418   -0.491   -0.018    0.031    0.540   -0.000   -0.002    0.002
   mean                                                       -0.194   -0.036   -0.025    0.210   -0.009   -0.005    0.001

(in a first run of the trial's steps, the wire capacitance of the east level-1 tree net was
0.260 pF with the signal fit and 0.196 pF after the clock part was read back). Setup at the estimate is within 0.030 ns of routed and insertion
within 0.015 ns, inside both of C2's aims, and the clock arrivals are within 0.08 ns on every
path. Over the 20 paths the slack error runs from -0.508 to +0.120 ns (mean -0.194): with the
signal fit the estimate reads the butterfly and ``start_count`` paths 0.3 to 0.5 ns slow, whose
met3 and met4 nets carry less capacitance routed than the average signal net.

Reading: run 021's C2 gap comes from the estimate's one capacitance figure per layer, which
is low for the signal wires on met3 and high for the clock wires, and the spacing rule widened
the second gap; the clock part of the gap runs the other way to what run 021's record said.
With its own figures for clock and signal nets the estimate meets both aims on this layout,
and it is pessimistic, not optimistic, on the other worst paths. Taking that into the routing
stage (``flow/groute.tcl`` and ``flow/groute_last.tcl``) changes every repair from that stage
on, so it needs a new routed layout and sign-off (about 2.5 hours on this machine), which was
not started after run 022; the trial is committed for it. C2 stays listed for run
021, with this cause, and run 021's record carries a correction.

Probe commands, from ``/work/main`` with the scripts as committed (``adb6e9d``, and the split
trial as committed with this record), with
``FLOW_DIR=/var/cache/dracaena-ndr/flow KIT_DIR=/var/cache/dracaena-ndr/kit TMPDIR=/tmp``:

- ``ECO_ODB=$FLOW_DIR/droute.odb ECO_SPEF=/var/cache/probe-c2/droute openroad -no_init
  -no_splash -exit flow/eco_extract.tcl``
- ``THREADS=4 CHECK_ODB=$FLOW_DIR/droute.odb`` with ``scripts/timing_correlation.tcl``, once with
  ``CHECK_SPEF=/var/cache/probe-c2/droute_slow.spef CORRELATION_PARASITICS=spef`` and once with
  ``CORRELATION_PARASITICS="global_route placement"`` and ``CORRELATION_PATHS`` naming the paths
  that ``scripts/timing_correlation.py paths`` picked from the first; the trial in a third
  session with ``CORRELATION_PARASITICS=global_route CORRELATION_SETTINGS=`` a file of the two
  lines above, and the split trial likewise with
  ``CORRELATION_SETTINGS=scripts/estimate_split_trial.tcl`` on eight threads.
- ``python3 scripts/layer_rc_fit.py $FLOW_DIR/final.def
  /var/cache/dracaena-ndr/signoff/full/parasitics/ss_100C_1v60.spef --nets signal`` (and
  ``clock``, ``ndr``).

The first session stopped on STA-0511 before commit ``adb6e9d``, because two reference paths
start at the input port ``rpt_tready``, which the script looked up as a pin.

Probe: the hand-off views read back by interface
------------------------------------------------

``scripts/handoff_readback.tcl`` now also reports the worst setup and hold path from the inputs
and to the outputs of each interface (``smp_*``, ``rep_*``, ``rpt_*``, ``reg_*``, scan, and the
resets, which have a maximum-delay bound and no hold check), and ends ``READBACK FAIL`` when one
of them has no timed path. ``make handoff-readback`` on run 021's views (``FLOW_DIR`` a probe
folder whose ``handoff`` links to run 021's) passed in all four sessions; the ss lines of the
flat view::

   readback: flat func ss_100C_1v60 smp setup from inputs: 34.110 ns, smp_data[4] to u_sample_fifo.sample_data[4]$_DFF_P_/D
   readback: flat func ss_100C_1v60 smp hold from inputs: 0.451 ns, smp_data[5] to u_sample_fifo.sample_data[5]$_DFF_P_/D
   readback: flat func ss_100C_1v60 rep setup from inputs: 4.359 ns, rep_req_ready to u_replica.chip_count[6]$_DFFE_PN0P_/D
   readback: flat func ss_100C_1v60 rep setup to outputs: 4.154 ns, u_replica.rep_req_start[13]$_DFFE_PP_/Q to rep_req_start[13]
   readback: flat func ss_100C_1v60 rpt setup from inputs: 0.323 ns, rpt_tready to u_report.drop_count[13]$_DFFE_PN0P_/D
   readback: flat func ss_100C_1v60 rpt setup to outputs: 1.549 ns, u_report.rpt_tdata[29]$_DFFE_PP_/Q to rpt_tdata[29]
   readback: flat func ss_100C_1v60 reg setup from inputs: 10.043 ns, reg_addr[5] to u_reg_port.address_port[5]$_DFF_PN0_/D
   readback: flat func ss_100C_1v60 reg setup to outputs: 10.484 ns, u_reg_port.reg_rdata[2]$_DFFE_PN0P_/Q to reg_rdata[2]
   readback: flat func ss_100C_1v60 scan setup from inputs: 0.766 ns, scan_in[7] to u_sample_fifo.storage[9][3]$_DFFE_PP_/SCD
   readback: flat func ss_100C_1v60 scan setup to outputs: 5.663 ns, u_peak.found_boundary[9][8]$_DFFE_PP_/Q_N to scan_out[2]
   readback: flat func ss_100C_1v60 resets setup from inputs: 11.793 ns, core_rst_n to u_core_reset.stage1$_DFF_PN0_/RESET_B

The full table, at ss and ff with the model's figures, is in the integration notes under "Port
budgets". The Liberty model reads ``scan_out`` setup in ``func`` 2.9 ns more pessimistic than
flat timing (+2.797 against +5.663 ns at ss); the cause was not looked into.

The bad input: a copy of the ss ``func`` SDC without its two ``smp_valid``/``smp_data`` input
delay lines, read with the other views of run 021 in the flat view at ss::

   readback: flat func ss_100C_1v60 smp setup from inputs: no path
   readback: flat func ss_100C_1v60 smp hold from inputs: no path
   READBACK FAIL

and the session exited 1.

Hand-off views of the clean build
---------------------------------

After the sign-off, ``make handoff THREADS=8`` and ``make handoff-readback`` ran in run 022's
checkout, brought to commit ``6d22106`` (which changes no stage input, so no stage ran again)::

   HANDOFF FAIL: 74 faults
   check_handoff: SPEF ss_100C_1v60 (max RC) 92157 nets, 876.8 pF
   check_handoff: SPEF tt_025C_1v80 (nom RC) 92157 nets, 803.8 pF
   check_handoff: SPEF ff_n40C_1v95 (min RC) 92157 nets, 716.7 pF
   HANDOFF PASS: 17 views in build/flow/handoff

(the first line is the view check on the bad hand-off folder, which must fail) in 7 min 44 s,
and the four read-back sessions passed with every line equal to those of run 021's
views above (flat: setup +0.130 ns at ss, hold +0.075 ns at ff; by interface as in the
integration notes). So ``make handoff`` builds every view from a clean checkout.
