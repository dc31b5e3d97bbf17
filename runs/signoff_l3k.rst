Sign-off of run l3-k (signoff-l3-k), release 1.3
================================================

Run l3-k is one uninterrupted `make signoff` from a clean checkout of commit
44eeffc into an empty build folder, with 8 flow threads and 10 sign-off
jobs. It started at 01:36 UTC. Detailed routing took 48 minutes (peak 40.4
GB), the ECO route 30 minutes (peak 40.9 GB), and the GDS was written at
04:04. The sign-off command started at 04:17 and the run ended at 05:14 with
every step passing:

.. code-block:: text

   SIGNOFF PASS corvallis_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed

Run l3-j was the same `make signoff` at commit 8494d09, which differs from
44eeffc only in the views, the timing-model check and documents. The machine
was shut down while its sign-off command ran, so it has no verdict and its
files are lost. Its flow lines up to the views equal l3-k's below.

`signoff run signoff/corvallis_afc.toml --release -j 10 --out build/signoff/release`
ran on the same build folder after `make signoff` had ended and had written
signoff-l3-k's figures into ``runs/signoff.csv``.

It started at 05:14 and passed in 62 minutes, its record check comparing
the figures of ``runs/signoff.csv``, which are signoff-l3-k's::

   SIGNOFF PASS corvallis_afc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO
---

Commit 8494d09 chose the number of ``aclk`` balance buffers that the ECO
takes out from the crossing paths of both directions, in the functional and
the shift view, on the flow's extraction of the routed wires. Release 1.2
took two out by the ``aclk`` arrival alone, which left ``aclk`` 6.9 ps
ahead of ``clk`` at SS and clk-to-aclk hold in shift at its limit. It also
raised the ECO's hold margin from 3 to 7 ps, because a top level's own
timing reads a block's hold a few ps worse than the block alone. The ECO's
lines::

   ECO: before, func, aclk to clk setup -22.8 ps, aclk to clk hold 31.4 ps, clk to aclk setup 294.3 ps, clk to aclk hold 5.6 ps
   ECO: before, shift, aclk to clk setup 4439.0 ps, aclk to clk hold 35.7 ps, clk to aclk setup 4004.7 ps, clk to aclk hold -1.7 ps
   ECO: 1 balance buffers out, aclk 26.4 ps earlier, worst crossing margin -2.0 ps
   ECO: 2 balance buffers out, aclk 51.2 ps earlier, worst crossing margin -26.8 ps
   ECO: 1 of 10 aclk balance buffers to come out, aclk 26.4 ps earlier, worst crossing margin -2.0 ps expected
   ECO: after the aclk balance, func, aclk to clk setup 6.6 ps, aclk to clk hold 16.0 ps, clk to aclk setup 277.8 ps, clk to aclk hold 25.2 ps
   ECO: after the aclk balance, shift, aclk to clk setup 4472.7 ps, aclk to clk hold 20.7 ps, clk to aclk setup 3978.6 ps, clk to aclk hold 25.2 ps
   ECO: before, macro input hold 31.3 ps, pilot read setup 451.5 ps
   ECO: 213 cells added or resized, 430 nets to route again
   Final: place view, setup 2.4 ps, hold 6.9 ps
   Final: clk mean arrival 299.6 ps, aclk 317.1 ps at SS; 182.3 and 185.5 ps at FF

The margin is the worst crossing slack less the 5 ps setup target or the
7 ps hold margin, so -2.0 ps means that the aclk-to-clk setup path stays
2 ps short of its target after one buffer, and every further buffer costs
about 25 ps on it. The hold repair then added 179 hold buffers.

.. list-table:: Before and after (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-l3-i)
     - release 1.3 (signoff-l3-k)
   * - balance buffers taken out of ``aclk``
     - 2
     - 1
   * - setup at SS, func, capture and bist
     - +5.8 ps
     - +2.4 ps (``u_regs/cfg_tap_shift[1]`` to a lane's tap register, aclk to clk)
   * - hold at SS / TT / FF
     - +6.2 / +4.6 / +2.9 ps
     - +12.6 / +10.7 / +6.9 ps
   * - mean arrival, ``aclk`` against ``clk`` (views' SDC)
     - 6.9 ps ahead at SS, 10.9 ps ahead at FF
     - 17.5 ps behind at SS, 3.2 ps behind at FF
   * - hold buffers (``make check-layout``)
     - 1,680, 0.77% of cell area
     - 1,815, 0.83% of cell area
   * - SLVT share of cells
     - 21.7%
     - 21.64%
   * - cell area
     - 15,916.4 um2
     - 15,926.3 um2
   * - power at full load, SS
     - 94.64 mW
     - 94.66 mW
   * - static drop, VDD / VSS
     - 1.68% / 1.31%
     - 1.68% / 1.31%
   * - worst slew
     - 0.2764 ns at FF
     - 0.2764 ns at FF

The setup slack fell by 3.4 ps, since ``aclk`` now launches 24 ps later on
the aclk-to-clk paths than in release 1.2. The ECO expected 6.6 ps on them
after the balance, and the flow's final timing, after the ECO's repairs and
the reroute, reads 2.4 ps, as sign-off does. Every hold slack
rose by 4 to 6 ps, from the larger margin.

Own steps of the same `make signoff`
------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make views``
     - 54 passed, 0 failed
   * - ``make check-layout``
     - passed; utilization 0.5164, SLVT 21.64% of cells, 1,815 hold buffers (0.83% of cell area), M7 free for signals 51.90%
   * - ``make check-scan-final``, ``make scan-shift``
     - passed, 16 chains of 694 and 695 flops, one lockup latch, every ``scan_out`` behind its ``test_mode`` gate
   * - ``make clock-report``
     - passed; SS means clk 323.0, aclk 337.1, tck 131.9 ps (late arrivals), skew 51.1 ps on clk
   * - ``make xcheck``, ``make xcheck-final``
     - passed on the RTL and on the final netlist (62 s)
   * - ``make check-timing-models``
     - 132 passed, 0 failed; input arcs within 0.01 ps, clock-to-output 0.29 to 0.45 ps optimistic, output hold 0.28 to 0.42 ps pessimistic, no ``scan_out`` arc in func and bist

Sign-off's own figures that the README's targets table uses: 27 of 30
mutants caught and 18 of 20 in control logic, 99.5% of lines and 98.5% of
branches covered, 0 shorts and 0 opens of 123,397 signal nets, the drc
deck on 116 of 580 windows, and every bench run passing in the gate-level
runs on the synthesized and the final netlist from three random starts and
from all ones.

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
     - ``u_regs/cfg_tap_shift[1]$_SDFFE_PN0P_ to g_lane[2].u_lane/tap[106]$_DFFE_PP_``
     - 0.0126
     - ``g_lane[2].u_lane/ring_re[20]$_DFFE_PP_ to u_fitter/s1_v_re[6]$_DFF_P_``
   * - func
     - TT
     - 0.1366
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0107
     - ``u_derotator/beat[10]$_DFF_P_ to u_fitter/u_cordic/angle[7]$_SDFFCE_PP0P_``
   * - func
     - FF
     - 0.1986
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0069
     - ``u_corr_ctrl/queue_bank[0]$_DFFE_PP_ to u_fitter/s4_u_im[1]$_DFF_P_``
   * - shift
     - SS
     - 2.2073
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0126
     - ``g_lane[2].u_lane/ring_re[20]$_DFFE_PP_ to u_fitter/s1_v_re[6]$_DFF_P_``
   * - shift
     - TT
     - 2.6497
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0107
     - ``u_derotator/beat[10]$_DFF_P_ to u_fitter/u_cordic/angle[7]$_SDFFCE_PP0P_``
   * - shift
     - FF
     - 2.9142
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0069
     - ``u_corr_ctrl/queue_bank[0]$_DFFE_PP_ to u_fitter/s4_u_im[1]$_DFF_P_``
   * - capture
     - SS
     - 0.0024
     - ``u_regs/cfg_tap_shift[1]$_SDFFE_PN0P_ to g_lane[2].u_lane/tap[106]$_DFFE_PP_``
     - 0.0126
     - ``g_lane[2].u_lane/ring_re[20]$_DFFE_PP_ to u_fitter/s1_v_re[6]$_DFF_P_``
   * - capture
     - TT
     - 0.1366
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0107
     - ``u_derotator/beat[10]$_DFF_P_ to u_fitter/u_cordic/angle[7]$_SDFFCE_PP0P_``
   * - capture
     - FF
     - 0.1986
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0069
     - ``u_corr_ctrl/queue_bank[0]$_DFFE_PP_ to u_fitter/s4_u_im[1]$_DFF_P_``
   * - bist
     - SS
     - 0.0024
     - ``u_regs/cfg_tap_shift[1]$_SDFFE_PN0P_ to g_lane[2].u_lane/tap[106]$_DFFE_PP_``
     - 0.0126
     - ``g_lane[2].u_lane/ring_re[20]$_DFFE_PP_ to u_fitter/s1_v_re[6]$_DFF_P_``
   * - bist
     - TT
     - 0.1366
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0107
     - ``u_derotator/beat[10]$_DFF_P_ to u_fitter/u_cordic/angle[7]$_SDFFCE_PP0P_``
   * - bist
     - FF
     - 0.1986
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0069
     - ``u_corr_ctrl/queue_bank[0]$_DFFE_PP_ to u_fitter/s4_u_im[1]$_DFF_P_``
