Sign-off of run l3-i (signoff-l3-i), release 1.2
================================================

Run l3-i is one `make signoff` from a clean checkout into an empty build
folder, started at commit c1b4f48 with 8 flow threads and 10 sign-off jobs.
During global routing the checkout was brought forward to commit e3137a6,
which changes only the timing-model check and the verification plan. Neither
had been read by then.

Detailed routing was ended six minutes in by the kernel's out-of-memory
killer::

   Out of memory: Killed process 24365 (openroad.bin) total-vm:33106156kB, anon-rss:32419908kB

The sign-off command of run l3-h was running beside it, and the router needs
about 43 GB of the machine's 47 GB. `make signoff` was started again at
17:21 in the same checkout and build folder, once l3-h had ended. Make found
every stage up to global routing with unchanged inputs and went on from
detailed routing. The flow took 2 h 43 min without the 15 minutes between the two starts
(16:05 to 17:06 and 17:21 to 19:03 UTC), with 55 minutes in detailed routing
and 35 in the ECO route, and the sign-off command 65 minutes, beside the release run below.

.. code-block:: text

   SIGNOFF PASS corvallis_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every step passed

`signoff run signoff/corvallis_afc.toml --release -j 5 --out build/signoff/release`
on the same build folder was started at 19:12, once the sign-off step of
`make signoff` had begun, and passed in 68 minutes. Its record check compared
the figures with ``runs/signoff.csv`` of the checkout. signoff-l3-h's figures
had been copied into that file before the release run started, and the
sign-off step of `make signoff` wrote signoff-l3-i's over them at 20:15. Both sets are equal::

   SIGNOFF PASS corvallis_afc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run repeated run l3-f up to detailed routing (24,603 violations after
the first pass in both) and run l3-h from there on. Its final DEF, netlist and
SPEF are identical to l3-h's, apart from their date lines, so its figures
equal those of signoff-l3-h.

Own steps of the same `make signoff`
------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make views``
     - 33 passed, 0 failed
   * - ``make check-layout``
     - passed
   * - ``make check-scan-final``, ``make scan-shift``
     - passed, 16 chains of 694 and 695 flops, every ``scan_out`` behind its
       ``test_mode`` gate
   * - ``make clock-report``
     - passed
   * - ``make xcheck``, ``make xcheck-final``
     - passed on the RTL and on the final netlist
   * - ``make check-timing-models``
     - 100 passed, 0 failed; every input arc within 0.01 ps, every
       clock-to-output arc within 0.29 to 0.45 ps, and no ``scan_out`` arc in
       func and bist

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
     - ``u_corr_ctrl/symbol_bank$_DFFE_PP_ to u_fitter/s4_u_im[16]$_DFF_P_``
   * - shift
     - SS
     - 2.2073
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0062
     - ``g_lane[2].u_lane/ring_im[67]$_DFFE_PP_ to u_fitter/second_word[29]$_DFFE_PP_``
   * - shift
     - TT
     - 2.6493
     - ``scan_en to g_lane[1].u_lane/ring_im[71]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - shift
     - FF
     - 2.9143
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
     - 0.1362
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
     - 0.1362
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0046
     - ``u_corr_ctrl/rd_addr[1]$_SDFFE_PP0P_ to u_fitter/s4_v_re[9]$_SDFF_PP0_``
   * - bist
     - FF
     - 0.1987
     - ``m_axis_derot_tready to u_derotator/m_tdata[139]$_DFFE_PP_``
     - 0.0029
     - ``u_corr_ctrl/symbol_bank$_DFFE_PP_ to u_fitter/s4_u_im[16]$_DFF_P_``
