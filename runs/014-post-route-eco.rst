Run 014: the post-route ECO stage on run 008's routed layout
============================================================

Run 014 tries the ECO stage (``flow/eco.tcl``) by hand on run 008's detailed-routing database,
in ``build/flow_e``, so that the stage could be judged before a new layout reaches it. The
stage extracts the layout at ss (max RC rules) and ff (min RC rules) with the cut resistances
that sign-off uses, repairs slew, load, setup and hold on it, routes the touched nets again
(incremental global route, then the detailed router), and repairs antennas. Five trials ran,
each from the same database with the script of its time, and none finished its detailed
routing in this session.

Timing and electrical repair
----------------------------

The stage's own extraction reads run 008's layout as sign-off did, to the pin and the
picosecond::

   eco: round 0 start: slew 1479 load 3 setup -0.509 hold 0.066 antenna nets 1

Sign-off gave 1,479 slew pins and 3 load pins at ss, -0.509 ns of setup and +0.066 ns of hold.
The repair then found 411 slew and 4 load violations by driver, resized 276 cells and inserted
109 buffers. That took the sequencer paths of design review row C3 from -0.509 ns to -0.334 ns,
and the setup repair took them to +0.081 ns with ten cells sized up::

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.334 |       -0.4 |       -1.3 |      7 | u_sequencer.multiply_bin\[0\]$_DFFE_PN0P_/D
       final |       0 |      10 |        0 |      0 |     0 |    +0.0% |    0.081 |        0.0 |        0.0 |      0 | u_sequencer.multiply_bin\[0\]$_DFFE_PN0P_/D

The worst path of run 008 (``assign_state[0]`` to ``next_lag[1]``) spends 1.06 ns in clock to
output, 4.91 ns in 12 logic cells, 5.66 ns in 12 buffers of one wide select net and 0.24 ns in
wire, and its capture clock comes 0.11 ns after its launch clock, read with sign-off's SPEF in
the flow's own timer, which gives the same -0.509 ns. The two worst cells were an ``o211ai_4``
at 0.97 ns of output slew and a ``nand2_1`` driving 50 fF, which is sizing work, so no RTL change
was made. These figures are the stage's estimate on the extracted layout with the new cells'
wires estimated, not a routed result.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Script change
     - Result
   * - 1
     - first version
     - stopped at the legality check (DPL-0033), on the tie cells' placement padding, which
       only steers new placements; the check now runs without it
   * - 2
     - padding left out of the check
     - the detailed router stopped at its first pass on 112 slanted wire joins (DRT-1010)
       on 109 nets, most on SRAM pins, clock cluster drivers and reset buffers
   * - 3
     - nets named by DRT-1010 lose their wires and the route starts again, three attempts
     - 101 nets routed again after the first attempt, and the second stopped on others
       (stopped by hand)
   * - 4
     - as 3, and nets with slanted wires in the database routed again as well
     - 3,589 nets had slanted wires in the database after the edits (none before), and
       DRT-1010 still named 61, 30 and 18 nets in turn, so the third attempt failed
   * - 5
     - the nets of every cell within 5 um of a changed cell routed again, five attempts
     - 3,505 changed cell spots and 7,350 cells beside them; the incremental global route
       was still running 45 minutes later, when this record was written

A fresh session that routed run 008's database with no edit at all passed its first pass
without DRT-1010, so the joins come with something that the stage does before routing. The
stage blamed the router's known false report of this kind (a wire path that starts or turns
in a via), and trial 5 also rerouted the nets of the cells beside every changed cell. That
guess was wrong, and the cause was found in run 015 (see its record): the stage's own
extraction rewrites the encoding of the routed wires in the database, and
3,469 nets of run 015's database read with slanted steps after it, against none before.
The stage now extracts a copy of its database in a session of its own and reads the SPEF
back, and the neighbour rerouting of trial 5 was taken out again.

What is open
------------

None of these trials wrote a routed database, so no routed or signed-off figure comes from
them. Run 015 is the first layout to go through the stage with the extraction moved out.
