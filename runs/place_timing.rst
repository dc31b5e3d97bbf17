Second placement: timing and the failed legalization
====================================================

With ``scan_en`` and ``test_mode`` held at 0 in the placement SDC (see the
first placement record), the same flow reached global placement in 50 minutes
on 8 threads. The flow's report on that database:

.. code-block:: text

   Stage global_place, slow corner, 5% derates, uncertainty from the SDC, placement parasitics
   clock        WNS (ps)     TNS (ps)    failing
   clk            -100.4      -6760.6        205
   aclk            516.7          0.0          0
   tck           9144.9          0.0          0

   core                52970.9 um2
   cells               15155.0 um2
   macros              12728.1 um2
   utilization          0.5300
   SLVT share           0.1988 of the cell area

The worst paths are the lanes' partial products, from the sine table's output
register through the 16 x 9 multiply into ``ic_low``:

.. code-block:: text

    59.3   59.3 v g_lane[1].u_lane/u_sine/cos_out[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    30.6   89.8 v g_lane[1].u_lane/u_sine/place14634/Y (BUFx6f_ASAP7_75t_L)
    36.2  126.1 v g_lane[1].u_lane/u_sine/place14633/Y (BUFx6f_ASAP7_75t_L)
    92.2  218.3 ^ g_lane[1].u_lane/u_sine/_2835_/Y (INVx1_ASAP7_75t_R)
    61.2  279.5 ^ g_lane[1].u_lane/place13782/Y (BUFx6f_ASAP7_75t_L)
   ...
    33.6 1058.8 ^ g_lane[1].u_lane/_20011_/Y (XOR2x2_ASAP7_75t_SL)
        -100.4   slack (VIOLATED)

About 330 ps of the path is the fan-out of one table bit to the eight partial
products of its lane, through an undersized inverter, and about 730 ps is the
multiply itself. The miss is twice the 51 ps (5% of the period) that the trial
netlist allows. Two fixes are open: a register copy of the twiddle for each
multiplier pair, which Yosys merges unless the copies differ, and splitting
the 16 x 9 products into 16 x 5 pieces.

Detailed placement then failed after 30 minutes:

.. code-block:: text

   [INFO DPL-0035]  u_pilot_buffer/g_macro\[2\].u_sram/_301_
   [INFO DPL-0035] message limit (1000) reached. This message will no longer print.
   [ERROR DPL-0036] Detailed placement failed.

The cells it could not place are the BIST muxes of the pilot macros and the
pilot read mux, all in the 12 um channels between facing macros. The layout
picture shows the channels far denser than the logic band, although they
carry a 60% partial blockage. A channel is 84 um tall, and the legalizer's
default reach of 74 rows (20 um) does not let an overflowing cell leave it. A
legalization of the same database with a reach of 1,481 rows ran for 45
minutes (HPWL up 31%) and still failed its check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2808).
   [ERROR DPL-0033] detailed placement checks failed.

The 2,808 cells outside rows are the same count that ``check_placement``
reports on the global placement itself, so they are cells that the legalizer
never moved, and their cause is not found yet.

Open for the next run: a lower partial blockage over the channels (or wider
channels) so that global placement leaves room there, and the lane fix above.
The timing figure of this run is at global placement, before repair.
