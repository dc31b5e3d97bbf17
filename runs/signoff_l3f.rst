Sign-off of run l3-f (signoff-l3-f)
===================================

Run l3-f is one `make signoff` from a clean checkout into an empty build
folder, started at commit 520d0e2 with 8 flow threads and 10 sign-off jobs.
During global routing the checkout was brought forward to commit be95ec3,
which changes only the timing-model writer and a comment in its check.
Neither file had been read by then, so every file that the run read is that
of be95ec3. The flow took 2 h 41 min (04:19 to 07:00 UTC), with 53 minutes in
detailed routing and 30 in the ECO route, and the sign-off command 52
minutes.

.. code-block:: text

   SIGNOFF PASS corvallis_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical item that kept signoff-l3-e open now passes. The ECO split
four nets whose extracted slew came within 10% of the limit at SS or FF
(`runs/eco.rst`), the fitter net among them:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-l3-e
     - signoff-l3-f
   * - worst slew at FF
     - 0.3322 ns, 15 pins over
     - 0.2764 ns, 0 pins over
   * - worst slew at SS
     - 0.3103 ns
     - 0.2735 ns
   * - setup slack, worst mode and corner
     - +5.8 ps (SS)
     - +5.8 ps (SS)
   * - hold slack, worst mode and corner
     - +2.9 ps (FF)
     - +2.9 ps (FF)
   * - static drop, VDD and VSS
     - 1.68%, 1.31%
     - 1.68%, 1.31%
   * - power at SS
     - 94.6 mW
     - 94.6 mW

The rest of the flow repeated run l3-e exactly up to the ECO: the same
placement, tree and clock figures, and 24,603 violations after the first
detailed-routing pass in both runs. The ECO then added the four split
buffers, and the clock report of the final database differs from l3-e's by
0.1 ps at most.

Own steps of the same `make signoff`
------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make views``
     - 33 passed, 0 failed
   * - ``make check-layout``
     - passed, ``macros.legal`` included (failed on l3-e)
   * - ``make check-scan-final``, ``make scan-shift``
     - passed, 16 chains of 694 and 695 flops
   * - ``make clock-report``
     - passed
   * - ``make xcheck``
     - passed on the RTL
   * - ``make xcheck-final``
     - failed, 12 ``scan_out`` bits unknown after reset (listed miss)
   * - ``make check-timing-models``
     - 32 passed, 68 failed; every clock-to-output arc within 0.29 to 0.53 ps,
       every input arc 5.3 to 20.3 ps optimistic (126 ps on ``scan_en`` in
       shift), which is the derate (listed miss)

`make signoff` therefore ended with exit status 1, on the two listed misses.

After the run, `signoff run signoff/corvallis_afc.toml --release` on the same
build passed as well (51 minutes, beside a CI dry run), its record check
comparing the figures with `runs/signoff.csv`::

   SIGNOFF PASS corvallis_afc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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
     - 0.1361
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - func
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/symbol_bank$_DFFE_PP_ to u_fitter/s4_u_im[16]$_DFF_P_``
   * - shift
     - SS
     - 2.2068
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - shift
     - TT
     - 2.6489
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - shift
     - FF
     - 2.914
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/symbol_bank$_DFFE_PP_ to u_fitter/s4_u_im[16]$_DFF_P_``
   * - capture
     - SS
     - 0.0058
     - ``g_lane[1].u_lane/x_q[4]$_DFF_P_ to g_lane[1].u_lane/qs_low[24]$_DFF_P_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - capture
     - TT
     - 0.1361
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - capture
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/symbol_bank$_DFFE_PP_ to u_fitter/s4_u_im[16]$_DFF_P_``
   * - bist
     - SS
     - 0.0058
     - ``g_lane[1].u_lane/x_q[4]$_DFF_P_ to g_lane[1].u_lane/qs_low[24]$_DFF_P_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - bist
     - TT
     - 0.1361
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - bist
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/symbol_bank$_DFFE_PP_ to u_fitter/s4_u_im[16]$_DFF_P_``
