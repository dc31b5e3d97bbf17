First placement: scan enable timed at speed
===========================================

The first run of the flow on the full RTL (``LANES`` 3) went through synthesis,
floorplan, grid, taps, scan swap and timing-driven global placement in about
45 minutes on 8 threads. The report at global placement read:

.. code-block:: text

   Stage global_place, slow corner, 5% derates, uncertainty from the SDC, placement parasitics
   clock        WNS (ps)     TNS (ps)    failing
   clk           -2255.0   -6820710.9      11447
   aclk           -569.0      -2851.0          6
   tck            9139.6          0.0          0

Every one of the worst paths started at ``scan_en``:

.. code-block:: text

   508.6  508.6 v input external delay
    21.4  530.1 v scan_en (in)
    51.9  581.9 v load_slew1167/Y (BUFx16f_ASAP7_75t_R)
   ...
     9.4 3186.2 v g_lane[1].u_lane/ring_re[143]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
        -2255.0   slack (VIOLATED)

The placement SDC had left ``scan_en`` and ``test_mode`` free, with the
functional 1.017 ns clock. The 11,142 SE pins then formed one timed net from a
port with half a period of input delay, and the resizer built a 45-stage buffer
chain along it. The ``aclk`` misses were ``test_mode`` through the reset
bypass muxes into the AXI4-Lite ready outputs. Neither path exists at speed:
``scan_en`` only toggles in the 10 ns shift mode, and ``test_mode`` is static.
The sign-off modes already hold both by case analysis.

The same run also swapped the TAP flops and the synchronizer flops for scan
flops (11,142 in all), which the specification keeps off the chains.

Fixes in the next run:

- the placement SDC holds ``scan_en`` and ``test_mode`` at 0, as the ``func``
  mode does, so placement and repair work on the functional paths
- the scan swap leaves the TAP, both reset synchronizers and the BIST start
  synchronizer as plain flops (42 flops)

The shift-mode hold paths are left to the clock tree stage, where they are
repaired with the ``shift`` SDC.

.. list-table::
   :header-rows: 1

   * - run
     - clk WNS (ps)
     - aclk WNS (ps)
     - scan flops
   * - place-l3-a (test controls free)
     - -2255.0
     - -569.0
     - 11,142
   * - place-l3-b (test controls held)
     - see the run table
     - see the run table
     - 11,100
