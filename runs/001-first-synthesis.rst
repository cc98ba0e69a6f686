Run 001: first synthesis and the choice of W
============================================

The whole design was synthesized at full size with ``make synth`` (``flow/synth.tcl``,
the delay-oriented ABC script of ``flow/settings.tcl``, the yield-approved cell list
applied) at the planned word width W = 14, and again at W = 12.

Figures from ``build/flow/synth_stat.txt`` of each run:

.. list-table::
   :header-rows: 1

   * - W
     - cells
     - flip-flops
     - buffers and ties
     - clock gates
     - cell area (mm2)
     - cells and macros (mm2)
   * - 14
     - 81,770
     - 7,734
     - 2,891
     - 5
     - 0.541
     - 3.224
   * - 12
     - 71,532
     - 7,460
     - 2,795
     - 5
     - 0.488
     - 3.171

The ten macros account for 2.683 mm2 in both runs. The count at W = 14 is about twice
the 38,000 cells of the plan, and most of the excess is two-input NAND and NOR cells
that the delay-oriented mapping prefers (24,580 ``nand2_1`` at W = 12). The cell
area, 0.49 to 0.54 mm2, is close to the planned 0.46 mm2, so the outline derived
from it changes little.

Decision: W = 12, the end of the range nearest 38,000 cells. The reference model
gives a correlator SNR loss of 0.026 dB at W = 12 against 0.005 dB at W = 14
(``model/scaling_study.py``, 200 trials at 45 dB-Hz, see the arithmetic chapter).
The planned size is corrected to about 72,000 cells rather than padded or cut.
The limits keep their ceiling of 76,000 cells, and the size check allows 1.5 times
that.

Not checked in this run: timing (no placement yet) and the per-unit split of the
count, which the flattened netlist no longer shows.
