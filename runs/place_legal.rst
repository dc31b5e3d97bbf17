Third placement: legal, repaired and within the period
======================================================

The second placement (see the record of that run) failed detailed placement
in the macro channels. We loaded its global placement and listed the
blockages: the five channels carry a partial blockage of 60%, and the
legalizer treats a partial blockage as a full one. The channel cells therefore
had no legal site within reach. With the blockages removed from a copy of the
database, the same legalization placed every cell:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:          0
   max displacement           18.1 u
   delta HPWL                    4 %

The partial blockages are needed only while global placement spreads the
cells, so ``flow/detail_place.tcl`` now removes them before the electrical
repair. The 2,808 cells "not in rows" of the earlier record were the channel
cells under those blockages.

The same copy showed a second fault. The electrical report listed 11,102 slew
violations on the scan enable pins, 80 ns each. Case analysis holds
``scan_en`` and ``test_mode`` at 0, and the resizer leaves constant nets
unbuffered, so the 11,101 loads of ``scan_en`` hung on the port. The stage now
releases both controls while ``repair_design`` runs, which added 532 buffers
on 24 nets.

The run place-l3-c (flow of commit 0530a4d) then took the flow from
synthesis through the new scan stitching stage (16 chains of 693 and 694 flops,
one lockup latch) to detailed placement. Setup repair after legalization
reached:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area |  WNS   |  StTNS  | EnTNS | Viol
   final |     4 |     369 |       21 |      0 |   8 | +0.0% | -0.279 | -4617.5 |  -0.3 |    1

and the flow's own report on the saved database:

.. code-block:: text

   Stage detail_place, slow corner, 5% derates, uncertainty from the SDC, placement parasitics
   clock        WNS (ps)     TNS (ps)    failing
   clk               0.8          0.0          0
   aclk            324.8          0.0          0
   tck            9144.7          0.0          0

   cells               15327.1 um2
   utilization          0.5332
   SLVT share           0.1986 of the cell area

The electrical report is empty. The worst path is still a lane partial product
(``x_q`` through the 16 x 9 multiply into ``qc_high``), now met with 0.8 ps
to spare after the resizer buffered the fan-out and moved part of the adder to
SLVT, so no RTL change was needed for the trial netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - place-l3-b
     - place-l3-c
   * - detailed placement
     - failed (DPL-0036)
     - legal, 0 failures
   * - clk WNS (ps)
     - -100.4 (global placement)
     - +0.8 (detailed placement, repaired)
   * - clk TNS (ns)
     - -6.8
     - 0.0
   * - slew violations
     - not reported
     - 0
   * - cell area (um2)
     - 15,155
     - 15,327

Timing here uses ideal clocks and placement parasitics. Hold, the clock trees
and routing come in later stages.
