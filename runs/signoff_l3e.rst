Sign-off of run l3-e (signoff-l3-e)
===================================

`make signoff` ran `signoff run` on the final database, GDS and netlist of run
l3-e (`runs/route_l3e.rst`), with 10 jobs beside the views and the own checks.
It took 51 minutes, against 121 for signoff-l3-a.

.. code-block:: text

   SIGNOFF FAIL corvallis_afc (not signed off): 26 passed; failed: crossings, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants (27 of 30, control 18 of 20),
gatesim (the eleven bench runs on the synthesized and the final netlist, from
three random starts and from all ones, bist and bist_fault among them), size,
equiv, rtl, structure, placement, macros, grid, routing (0 shorts, 0 opens of
123,245 nets), power, ir, drc (0 judged markers on 116 of 580 windows; 109,567
markers in 15 rules that stock blocks break too, which the tool does not
judge), lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions
and goals.

Every item that signoff-l3-a failed now passes:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-l3-a
     - signoff-l3-e
   * - setup slack, worst mode and corner
     - -19.2 ps (SS)
     - +5.8 ps (SS)
   * - hold slack, worst mode and corner
     - -52.3 ps (SS)
     - +2.9 ps (FF)
   * - routing shorts
     - 20
     - 0
   * - static drop, VDD and VSS
     - 4.67%, 4.23%
     - 1.68%, 1.31%
   * - ports without a buffer
     - 31
     - 0
   * - sine table fan-out slew
     - 0.345 ns
     - below 0.32 ns
   * - ``aclk`` mean arrival less ``clk``'s, SS
     - +41.0 ps
     - -6.9 ps

Failed
------

- crossings, ``unlisted/shift``: 1,497 paths from ``rst_n`` and
  ``axil_rst_n`` to ``clk`` flops with no ``[[crossing]]`` entry in shift
  mode. With ``scan_en`` now free in the shift constraints, the check takes it
  as 0 and searches the functional paths of shift mode, where ``test_mode``
  bypasses both reset synchronizers. The entry that covered capture mode now
  covers shift mode too, since the tester holds both resets inactive through
  shift and capture. The check was run again on its own (below).
- electrical, ``slew/*/FF``: 15 pins over 0.32 ns at FF in every mode, worst
  0.3322 ns at ``u_fitter/_29592_/A1``, all on one fan-out in the fitter. SS
  (0.3103 ns) and TT (0.3146 ns) pass. The ECO's repair on the flow's own
  extraction found 5 slew violations and mended them, and did not see these
  pins. The cause of the gap at FF has not been traced. It has since been
  traced in the record Timing ECO on the routed database (trial eco-l3-a),
  section Slew on extracted wires (run l3-f).

Figures
-------

Power in the full-load window is 94.6 mW at SS, 50.9 mW of it the macros'
estimate. Wire length is 687.8 mm with 1.19 million vias, and M7 carries
321.5 um of signal wire. Sign-off's mean register arrivals put ``aclk`` 6.9 ps
ahead of ``clk`` at SS and 10.9 ps ahead at FF. The clock skew is 47.8 ps and
the port skew 30.5 ps. The figures are also in ``runs/signoff.csv``, which the
run wrote.

The flow's extraction gave the same worst setup slack as sign-off's (+5.8 ps)
and a hold slack of +2.9 ps against sign-off's +2.9 ps at FF (the flow loads
SS and FF and gives one figure for the two). On the routed database before
the ECO the two had differed by 2.3 ps in hold (`runs/eco.rst`), which the
ECO's 3 ps hold margin covered.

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
     - 0.0058
     - ``g_lane[1].u_lane/x_q[4]$_DFF_P_ to g_lane[1].u_lane/qs_low[24]$_DFF_P_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - func
     - TT
     - 0.1362
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - func
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/ts_wr_addr[7]$_DFFE_PP_ to u_fitter/leak_product[9]$_DFF_P_``
   * - shift
     - SS
     - 2.2052
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - shift
     - TT
     - 2.649
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - shift
     - FF
     - 2.9141
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/ts_wr_addr[7]$_DFFE_PP_ to u_fitter/leak_product[9]$_DFF_P_``
   * - capture
     - SS
     - 0.0058
     - ``g_lane[1].u_lane/x_q[4]$_DFF_P_ to g_lane[1].u_lane/qs_low[24]$_DFF_P_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - capture
     - TT
     - 0.1362
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - capture
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/ts_wr_addr[7]$_DFFE_PP_ to u_fitter/leak_product[9]$_DFF_P_``
   * - bist
     - SS
     - 0.0058
     - ``g_lane[1].u_lane/x_q[4]$_DFF_P_ to g_lane[1].u_lane/qs_low[24]$_DFF_P_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - bist
     - TT
     - 0.1362
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - bist
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/ts_wr_addr[7]$_DFFE_PP_ to u_fitter/leak_product[9]$_DFF_P_``

Second whole run, commit 966749e
--------------------------------

With the crossings entry extended to shift mode and the FF slew in
``signoff/pending``, `make signoff` ran again on the same build. Every stage
of the flow was up to date, so it ran the views, the sign-off command and the
own checks only. The sign-off command took 53 minutes::

   SIGNOFF OPEN corvallis_afc (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

crossings passed (no unlisted crossing in any mode), and every figure but the
RTL simulation time equals that of the first run. The own steps gave the same
results as before:
``check-layout`` (``macros.legal``), ``xcheck-final`` and
``check-timing-models`` failed, and the view, scan, scan shift, clock and RTL
four-state steps passed.
