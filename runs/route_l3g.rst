Run l3-g: scan-out gates at stitching, congestion after the global-route repair
===============================================================================

Run l3-g was `make signoff` at commit 874493c from a clean checkout into an
empty build folder, on the frozen RTL of commit bc96e23 with 8 flow threads.
The commit changed only scan stitching and the scan check. Stitching put an
AND gate (AND2x2_ASAP7_75t_R) between the last flop of each chain and its
``scan_out`` port, with ``test_mode`` on the other input, so that the port is
0 in functional use. On run l3-f the four-state check had found 12
``scan_out`` bits unknown after reset. Each gate was placed in the core at the
point nearest its port and left to detailed placement to legalize.

The run stopped in the global route stage, so no later stage and none of the
own checks after it ran.

Placement and clock tree
------------------------

Apart from the 16 gates, the run repeated l3-f up to the clock schedule. The
stitching and clock lines are those of l3-f::

   Scan: 16 chains, lengths 694 to 695, 11113 of 11113 flops stitched, lockup latches 1, chain wire 29.4 mm
   Clocks: clk mean arrival 340.7 ps, aclk 346.6 ps after 1 more balance buffers (slow corner)

Detailed placement ended with 118,262 cells against 118,246 in l3-f, and its
setup repair made the same moves. The gates moved the legalized placement very
little. At the first legalization the total displacement was 26,925.0 um
against 26,897.7 um, and the legalized HPWL grew by 16.6 um out of 566,630 um.

Global route
------------

The first route had no overflow, and the usage of every layer was within 0.01
points of l3-f's::

   M2              730745        358755           49.09%             0 /  0 /  0
   M7              619407           553            0.09%             0 /  0 /  0
   Total          6195354       1184388           19.12%             0 /  0 /  0

The repair on global-route parasitics then started from 427 failing endpoints,
where l3-f had 416, and took a different course. It resized 289 cells where
l3-f resized 203, and ended at almost the same slack::

   final |       6 |     289 |       49 |      3 |    17 |    +0.0% |  -21.591 |    -7020.1 |    -1528.1 |    184 | u_tap_store/u_sram/ram/wd_in[124]
   [INFO RSZ-0032] Inserted 42 hold buffers.

Detailed placement legalized the repaired design without a failure, and the
incremental route that closes the stage stopped::

   Total Placement Failures:          0
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 40 GRT-0116

.. list-table::
   :header-rows: 1

   * - figure, global route stage
     - l3-f
     - l3-g
   * - cells after detailed placement
     - 118,246
     - 118,262
   * - nets in the first route
     - 123,076
     - 123,092
   * - overflow, first route
     - 0
     - 0
   * - usage of M2, M3, M4
     - 49.10%, 32.20%, 22.78%
     - 49.09%, 32.21%, 22.77%
   * - usage of M5, M6, M7
     - 4.14%, 9.03%, 0.09%
     - 4.13%, 9.04%, 0.09%
   * - usage, all layers
     - 19.12%
     - 19.12%
   * - wire length, first route
     - 894,820 um
     - 894,911 um
   * - worst setup slack before the repair
     - -54.9 ps, 416 endpoints
     - -55.0 ps, 427 endpoints
   * - cells resized by the setup repair (threshold swaps)
     - 203 (145)
     - 289 (207)
   * - buffers added for setup, hold and slew
     - 46, 40, 21
     - 49, 42, 20
   * - worst setup slack after the repair
     - -21.5 ps, 357 endpoints
     - -21.6 ps, 184 endpoints
   * - worst hold slack after the repair
     - +5.1 ps
     - +5.0 ps
   * - cells legalized after the repair
     - 122,848
     - 122,869
   * - incremental route after the repair
     - no overflow reported, stage complete
     - GRT-0116, no layer figures

Cause
-----

The gates' own wiring fitted. The first route carried their 16 nets on top
of l3-f's with no overflow and the same usage. The congestion appeared only in
the incremental route, after the repair. The repaired design had 21 more cells
than l3-f's (the 16 gates and 5 from the repair), and the repair had resized
86 more cells. We take the failure to come from the repair's changes on a
slightly different placement, not from the gates themselves. That l3-f's
incremental route closed with so nearly the same design suggests the stage
has little routing margin at this density.

The layer and the region that overflowed are not known. The log prints no
layer table for the incremental route, and the build folder holds no
congestion report from it.

Fix
---

Commit 1c0f0e3 returned scan stitching to the script of run l3-f and moved the
gates to the ECO stage. On the routed design the ECO puts an AND gate with
``test_mode`` ahead of each ``scan_out`` port buffer, at the buffer's
location, and routes the touched nets again. It releases ``test_mode`` during
its electrical repair, because the gates add 16 loads to that net. The scan
check requires the gates on the final database only.

Run l3-h took the change through the ECO and sign-off on a copy of l3-f's
build folder (Sign-off of run l3-h)::

   ECO: before, 16 of 16 scan_out ports without a test_mode gate
   ECO: 78 cells added or resized, 161 nets to route again
   SIGNOFF PASS corvallis_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run l3-i then ran the same flow from a clean checkout, and its global route
gave the usage and overflow of l3-f (19.12% in all, no overflow).

What went unchecked
-------------------

- The stage wrote no database, so the congestion after the repair cannot be
  opened in the DRC viewer. Rebuilding it from the clock schedule's database
  of l3-g could locate the overflow, and this was not done.
- The stage was not run again with more routing room or with the gates
  placed elsewhere.
- Every stage after global route and every own check after the RTL
  four-state check (views, sign-off, the final four-state check, layout,
  scan, clock report, scan shift and timing models) were not run on this
  netlist. The four-state check and the scan shift run of the gated netlist
  come from l3-f's placement, before this run.
