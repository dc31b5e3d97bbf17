Timing models at a top level (run l3-k's views)
===============================================

``scripts/check_model_top.sh`` was run on the views of run l3-k
(release 1.3) after its `make signoff`, in all four modes at SS and FF, with
the plain and the loaded top level (32 sta sessions, 4 at a time, about 18
minutes). The generator's lines::

   SS parasitics: no port net for s_axil_araddr[0] s_axil_araddr[1] s_axil_awaddr[0] s_axil_awaddr[1]
   top level: 357 launch flops, 318 catch flops, 3 ties, 675 CKINVDCx20_ASAP7_75t_R loads in the loaded copy
   model top: 11746 passed, 9854 failed

The four address bits have no SPEF net because nothing in the block reads
them. Every session ended normally, and no row had a path in one case only.
In the flat case the ``clk`` net carries its 12.47 fF of wire, and the top's
BUFx4 drives it in 44.9 ps, with 16.7 ps of wire delay to the root buffers.
With the block read through a hierarchical instance and ``read_spef -path``,
sta had dropped the port nets' wires (31.0 ps and no wire delay), so the
check builds the flat case as one module with the port nodes of the SPEF
renamed to the top's pins. ``set_load`` on such a net replaces its SPEF
network in sta, so the loaded variant hangs a CKINVDCx20 input (11.1 fF at
SS, 13.2 fF at FF) on each pin net instead.

Model less flat, in ps, equal in the four modes except where two figures are
given (func and bist, then shift and capture):

.. list-table::
   :header-rows: 1

   * - corner, variant
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS, plain
     - +4.83 to +18.54
     - -14.61 to -0.07
     - +3.32 to +7.45
     - -5.22 to -1.61
   * - SS, loaded
     - +14.74 to +55.52
     - -35.69 to -9.16
     - +4.20 to +8.55
     - -5.72 to -2.03
   * - FF, plain
     - +1.54 to +10.36
     - -9.47 to -0.73
     - -2.48 / -2.83 to +2.85
     - -2.03 to +2.72 / +2.94
   * - FF, loaded
     - +6.20 to +26.78
     - -19.14 to -5.21
     - -2.00 / -2.25 to +3.41
     - -3.12 to +2.22 / +2.35

The failing rows are nearly every input setup row at both corners, every
output setup row at SS, the 39 ``aclk`` and ``tck`` outputs' setup at FF,
and 259 (275 in shift and capture) output hold rows at FF in the plain
variant (100 and 109 loaded). No input hold row fails.

Flat sessions with the slew at the BUFx4 outputs, and then also at the
launch flops, set to zero split the worst rows (ps):

.. list-table::
   :header-rows: 1

   * - pin, check
     - total
     - data pin slew
     - clock pin slew
     - rest
   * - ``s_axis_pilot_tuser[11]``, setup, SS
     - +18.54
     - +20.53
     - -18.13
     - +16.14
   * - ``scan_in[11]``, setup, SS, loaded
     - +55.52
     - +57.20
     - -18.14
     - +16.46
   * - ``tdo``, setup, SS
     - +7.44
     -
     - +8.61
     - -1.17
   * - ``m_axis_derot_tdata[106]``, hold, FF
     - +2.72
     -
     - -8.87
     - +11.60

Of the rest on ``clk`` paths, the lumped 17 fF of the ``clk`` pin accounts
for 9.3 ps at SS and 7.2 ps at FF, since the model's BUFx4 switches that
much later. The remaining 4 to 7 ps were not traced.

The check was seen to fail on the models as the writer gave them, before
the fit, with each raw model read for both sides (plain variant,
``model top: 1352 passed, 9448 failed``): input setup +20.3 to +45.3 ps at
SS (+137.8 ps on ``scan_en`` in shift), input hold +4.9 to +23.7 ps, and
output hold up to +123.9 ps on ``s_axis_pilot_tready``.

The models are not changed here. Slew-dependent setup, hold and
clock-to-output tables are the fix, and the integration notes give the
margins that the top level needs until then.
