First synthesis and the choice of LANES
=======================================

We synthesized the full RTL with the flow's settings (slow corner, hierarchical,
``-noabc``, LVT, RVT and SLVT) at ``LANES`` 4, and then at 3. Two more runs at
``LANES`` 4 took the default ABC script and the ABC area script, to see whether
the mapping rather than the RTL set the size. The counts are Yosys's own totals
from ``synth_stat.txt``, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - run
     - ``LANES``
     - mapping
     - cells
     - area (um2)
     - logic area (um2)
   * - synth-l4
     - 4
     - ``-noabc``
     - 131,534
     - 28,333
     - 15,605
   * - synth-l4-abc
     - 4
     - ABC
     - 127,928
     - 27,953
     - 15,225
   * - synth-l4-abc-area
     - 4
     - ABC area script
     - 124,464
     - 27,522
     - 14,794
   * - synth-l3
     - 3
     - ``-noabc``
     - 117,077
     - 26,619
     - 13,891

The macros take 12,728 um2 in every run.

A lane is about 13,000 cells (1,600 um2): eight partial-product multipliers
for the complex multiply, a sine table, eight 36-bit accumulators and the
128-bit input register. The fitter is about 23,000 cells and the derotator
with its two rotators about 23,000. ABC changed the total by less than 6%, so
the size follows from the arithmetic that the specification fixes, not from
the mapping.

The plan's 50,000 placed instances at about 0.13 um2 each assumed 6,500 um2 of
cells. The block needs about twice that at every ``LANES`` value, so ``LANES``
3, the smallest accepted value, comes nearest the planned size. At 3 lanes a
TRS symbol takes 72,072 cycles, 51% of the 140,000 available. The core is sized
from the synthesized area by the floorplan script, so it grows with the cells
(281.9 x 187.9 um at ``LANES`` 3, against the plan's 236 x 157 um). The locked
size bar allows 1.5 times 100,000 synthesized cells, which the ``LANES`` 3
netlist meets.

An unplaced timing check of the ``LANES`` 3 netlist at the slow corner, with
ideal clocks and ``test_mode`` and ``scan_en`` held at 0, gave a worst
register-to-register slack of +0.7 ps (the fitter's pair counter), with every
lane path met.
