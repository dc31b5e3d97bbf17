Sign-off of run l3-l (signoff-l3-l), release 1.4
================================================

Run l3-l lays out the repaired RTL, TAP constraints and bump array of commit
0d8777b once. It is one `make signoff` with 8 flow threads and 10 sign-off
jobs, started at 14:28 UTC from a clean checkout of 0d8777b into an empty
build folder. Detailed routing took 66 minutes (peak 40.2 GB) and the ECO
route 41 minutes (peak 41.5 GB), both slowed by testbench builds beside
them, and the GDS was written at 17:50.

While the ECO ran, the checkout was fast-forwarded to commit 760d3a5, which
adds the bench run bist_edges, ``make mbist-order`` and documents. It
changes no input of a flow stage, so the content hashes of every stage stayed
the same, and the sign-off command and the own steps read the bench of
760d3a5.

The flow's final timing read setup -28.4 ps at SS (see Threshold swap below),
so the run was stopped at 18:30, 38 minutes into the sign-off command.
Commit 2ac468a adds the threshold-swap stage, and `make signoff` was started
again at 18:33 in the same checkout, fast-forwarded to 2ac468a, and the same
build folder. By the stage hashes it ran the new stage, finish, the GDS, the
views, the own steps and the sign-off command, and nothing before them.
It ended at 19:52:

.. code-block:: text

   SIGNOFF FAIL corvallis_afc (not signed off): 26 passed; failed: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: a step failed; make's 'Error' lines above name it

The failed own step is ``make check-model-top``. The sign-off command's two
failures::

   FAIL  rtl          6 of 7 items passed, 1781 s
           fail random: 64 differences from the RTL in 64 random runs of 20000 cycles: g_lane[1].u_lane.x_i[0] in cycle 0, ...
           note: not a full proof: 1 of 35147 compare points rest on 20000 random cycles (g_lane[1].u_lane.qc_low[23])
   FAIL  ir           1 of 2 items passed, 3072 s

   VDD  Worstcase IR drop: 1.63e-02 V   Percentage drop  : 2.59 %
   VSS  Percentage drop  : 1.54 %

What changed from release 1.3
-----------------------------

- ``afc_tap`` latches the instruction and the BIST request on the falling
  edge of ``tck`` in Update-IR and Update-DR.
- BIST no longer freezes the loops, so a pair counted on the edge that starts
  BIST keeps its loop update.
- Ingest handles every beat that the port took before ``tready`` fell for
  BIST, so a whole symbol is counted valid.
- ``afc_mbist`` orders its status: done rises two ``clk`` cycles after
  passed, running and the fail flags are final and falls two cycles before
  they change.
- The TAP port budgets count between opposite ``tck`` edges, which leaves
  2 ns inside instead of 12 ns.
- The static IR analysis is fed from one staggered bump array shared by VDD
  and VSS, 50 um between neighbouring bumps, instead of two 50 um arrays whose
  bumps stood 35.4 um apart. The grid itself is unchanged.

The flow stages are those of release 1.3, and the core is again 281.880 x
187.920 um, and global routing had no overflow, with M2 at 49.3% of its
capacity. Setup at global route was -19.8 ps after repair (-21.5 ps in
release 1.2), and detailed routing ended with no violation.

ECO
---

The ECO's lines::

   ECO: before, macro input hold 40.8 ps, pilot read setup 407.4 ps
   ECO: before, clk mean arrival 299.9 ps, aclk 339.1 ps (slow corner)
   ECO: before, func, aclk to clk setup -16.1 ps, aclk to clk hold 33.7 ps, clk to aclk setup 351.3 ps, clk to aclk hold 6.6 ps
   ECO: before, shift, aclk to clk setup 4492.2 ps, aclk to clk hold 33.7 ps, clk to aclk setup 4068.0 ps, clk to aclk hold -19.4 ps
   ECO: 1 of 10 aclk balance buffers to come out, aclk 26.2 ps earlier, worst crossing margin -0.1 ps expected
   ECO: after the aclk balance, func, aclk to clk setup 12.9 ps, aclk to clk hold 18.8 ps, clk to aclk setup 325.5 ps, clk to aclk hold 23.2 ps
   ECO: slew on g_lane[1].u_lane/net13238, 3 loads, left to repair_design
   ECO: after the slew repair, func setup 12.9 ps, hold -8.1 ps
   ECO: 216 cells added or resized, 432 nets to route again
   Final: place view, setup -28.4 ps, hold 6.3 ps

The hold repair added 195 buffers, and the reroute ended with no violation.

Threshold swap
--------------

The final timing of the ECO's database put the worst path in lane 1, from
``u_sine/sin_out[5]`` to ``is_low[23]`` and five more accumulator bits, at
-28.4 ps. The ECO had left the slew of ``g_lane[1].u_lane/net13238`` to
``repair_design``, which put a BUFx3 repeater (``wire17185``) on it. On its
routed wire the repeater drove 25.6 fF with an 87 ps edge, and the BUFx12f
behind it took 108 ps where the ECO's estimate had seen little. A stronger
repeater would need new placement and another ECO route of about 40
minutes.

The new stage ``flow/eco_vt.tcl`` works on the routed ECO database without
moving a wire. It extracts the database in a session of its own, swaps every
cell on a path within 3 ps of failing setup to its SLVT twin, which has the
same footprint and pins, and then the leaf buffer that clocks the launch flop
of a path still short, undoing a leaf swap that leaves hold under 5 ps::

   ECO: before the threshold swap, setup -28.4 ps, hold 6.3 ps
   ECO: 36 cells to SLVT on the data paths, setup -2.4 ps, hold 6.3 ps
   ECO: clock leaf clkbuf_leaf_174_clk_regs to SLVT, setup 2.4 ps, hold 6.3 ps
   ECO: after the threshold swap, 36 cells and 1 clock leaves, setup 2.4 ps, hold 6.3 ps
   Final: place view, setup 2.4 ps, hold 6.3 ps
   Final: clk mean arrival 299.7 ps, aclk 316.4 ps at SS; 182.5 and 185.3 ps at FF

.. list-table:: Before and after (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-l3-k)
     - release 1.4 (signoff-l3-l)
   * - setup at SS, func, capture and bist
     - +2.4 ps (``aclk`` to ``clk`` crossing)
     - +2.4 ps (lane 1, ``sin_out[5]`` to ``is_low[23]``)
   * - hold at SS / TT / FF
     - +12.6 / +10.7 / +6.9 ps
     - +12.0 / +9.2 / +6.3 ps
   * - TAP ports, inside the block
     - 12 ns (budgets from the wrong edges)
     - 2 ns, met at every corner
   * - static drop, VDD / VSS
     - 1.68% / 1.31% (bumps 35.4 um apart)
     - 2.59% / 1.54% (one 50 um array), VDD missed
   * - mean arrival, ``aclk`` against ``clk`` (views' SDC)
     - 17.5 ps behind at SS, 3.2 ps behind at FF
     - 16.7 ps behind at SS, 2.8 ps behind at FF
   * - hold buffers (``make check-layout``)
     - 1,815, 0.83% of cell area
     - 1,915, 0.88% of cell area
   * - SLVT share of cells
     - 21.64%
     - 22.69%
   * - cell area
     - 15,926.3 um2
     - 15,909.0 um2
   * - bench runs, gate-level runs
     - 11, all passing
     - 12, all passing

Own steps of the same `make signoff`
------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make views``
     - 54 passed, 0 failed
   * - ``make check-layout``
     - passed; utilization 0.5158, SLVT 22.69% of cells (20.36% of cell area), 1,915 hold buffers (0.88% of cell area), M7 free for signals 51.90%
   * - ``make check-scan-final``, ``make scan-shift``
     - passed, 16 chains of 694 and 695 flops, one lockup latch, every ``scan_out`` behind its ``test_mode`` gate
   * - ``make clock-report``
     - passed; SS means clk 323.0, aclk 336.6, tck 147.0 ps (late arrivals), skew 46.0 ps on clk
   * - ``make xcheck``, ``make xcheck-final``
     - passed on the RTL and on the final netlist (65 s)
   * - ``make check-timing-models``
     - 132 passed, 0 failed
   * - ``make check-model-top``
     - 12,106 passed, 9,494 failed (9,854 on release 1.3's views); plain top level optimistic by up to 19.4 ps on input setup and 7.2 ps on output setup at SS, 10.6 ps on input setup and 2.7 ps on output hold at FF, and up to 55.7 ps on input setup at SS with the loaded pin nets

``make check-model-top`` fails as it did on release 1.3's views, for the
reason that the integration notes give, so `make signoff` ends with a failed
step.

Worst paths per mode and corner
-------------------------------

Written by ``scripts/worst_paths.py`` from
``build/signoff/full/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - worst setup path
     - hold (ns)
     - worst hold path
   * - func
     - SS
     - 0.0024
     - ``g_lane[1].u_lane/u_sine/sin_out[5]$_DFF_P_ to g_lane[1].u_lane/is_low[23]$_DFF_P_``
     - 0.012
     - ``g_lane[2].u_lane/ring_re[43]$_DFFE_PP_ to u_fitter/s2_v_re[1]$_DFF_P_``
   * - func
     - TT
     - 0.1407
     - ``m_axis_derot_tready to u_derotator/m_tdata[108]$_DFFE_PP_``
     - 0.0092
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - func
     - FF
     - 0.1905
     - ``m_axis_derot_tready to u_derotator/m_tdata[108]$_DFFE_PP_``
     - 0.0063
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - shift
     - SS
     - 1.2127
     - ``tdi to u_tap/dr_shift[0]$_DFFE_PP_``
     - 0.012
     - ``g_lane[2].u_lane/ring_re[43]$_DFFE_PP_ to u_fitter/s2_v_re[1]$_DFF_P_``
   * - shift
     - TT
     - 1.2728
     - ``tdi to u_tap/dr_shift[0]$_DFFE_PP_``
     - 0.0092
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - shift
     - FF
     - 1.3025
     - ``tdi to u_tap/dr_shift[0]$_DFFE_PP_``
     - 0.0063
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - capture
     - SS
     - 0.0024
     - ``g_lane[1].u_lane/u_sine/sin_out[5]$_DFF_P_ to g_lane[1].u_lane/is_low[23]$_DFF_P_``
     - 0.012
     - ``g_lane[2].u_lane/ring_re[43]$_DFFE_PP_ to u_fitter/s2_v_re[1]$_DFF_P_``
   * - capture
     - TT
     - 0.1407
     - ``m_axis_derot_tready to u_derotator/m_tdata[108]$_DFFE_PP_``
     - 0.0092
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - capture
     - FF
     - 0.1905
     - ``m_axis_derot_tready to u_derotator/m_tdata[108]$_DFFE_PP_``
     - 0.0063
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - bist
     - SS
     - 0.0024
     - ``g_lane[1].u_lane/u_sine/sin_out[5]$_DFF_P_ to g_lane[1].u_lane/is_low[23]$_DFF_P_``
     - 0.012
     - ``g_lane[2].u_lane/ring_re[43]$_DFFE_PP_ to u_fitter/s2_v_re[1]$_DFF_P_``
   * - bist
     - TT
     - 0.1407
     - ``m_axis_derot_tready to u_derotator/m_tdata[108]$_DFFE_PP_``
     - 0.0092
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``
   * - bist
     - FF
     - 0.1905
     - ``m_axis_derot_tready to u_derotator/m_tdata[108]$_DFFE_PP_``
     - 0.0063
     - ``g_lane[0].u_lane/qs_low[7]$_DFF_P_ to u_fitter/ir_upper[18]$_DFF_P_``

What failed or went unchecked
-----------------------------

- The comparison of the final netlist with the RTL fails on lane 1 (above).
  Equiv of the final netlist with the synthesized one passes, and the 14
  flops that the threshold swap moved to ``SDFHx1_ASAP7_75t_SL``, all in
  lane 1, have the same Liberty function as the LVT cell. Release 1.3's run
  passed this check. The cause was not traced in this session, and the item
  stands in ``signoff/pending``.
- The static drop on VDD misses the limit (2.59% against 2.4%). The worst
  point is the profile macro at y 52 um, midway between the VDD bump rows at
  9.50 and 96.12 um. It stands in ``signoff/pending``. Rows moved so that a
  VDD row crosses the macro were not analysed.
- ``make check-model-top`` fails, as on release 1.3's views.
- The run was not one uninterrupted `make signoff`: it was stopped in
  sign-off after the flow's final timing, and run again from the new stage
  on, in the same build folder. The release run (``--release``) was not
  made.
- The edge of Update-IR is not visible at the ports and no bench run checks
  it.
