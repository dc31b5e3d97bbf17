Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each fault that could be shown is listed
here with its failing case, its severity, the fix that the plan and the
specification now carry, and the test or run that covers it. A second reading
of the plan added the cases S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``aclk`` made inside the block by a divider took its phase from the
       release of ``rst_n``. In half of all start-ups the AXI4-Lite master
       launched one ``clk`` period off, and an output kept 56 ps after its
       900 ps budget and 61 ps of uncertainty.
     - high
     - ``aclk`` is a port, divided by the top level from the source of
       ``clk``, with rising edges on every other ``clk`` rising edge.
     - STA of the ``s_axil_*`` ports in every mode against ``aclk`` at the
       port; the testbench makes ``aclk`` with its own divider of ``clk``.
   * - R2
     - ``rst_n`` asserted 0.3 ns after an edge while a pilot beat is offered:
       a synchronously reset ``tready`` still reads 1 at the next edge, and
       the beat is taken and lost. ``rvalid`` and ``bvalid`` under
       ``axil_rst_n`` behave the same.
     - high
     - Every ready and valid output is gated by its domain's asynchronously
       asserted reset.
     - testbench run ``resets``: each reset alone in mid-transfer at several
       phases, with no handshake while it is low.
   * - R3
     - At ``LANES`` of 3, 5 and 6 the last pass assigns taps 64 and 65. The
       6-bit profile address wraps onto entries 0 and 1, and tap store words
       land in the next slot.
     - high
     - Lanes beyond tap 63 write neither the tap store nor the profile.
     - the ``LANES`` script runs the testbench's workload, errors and bist
       runs at 3, 4, 5 and 6 against the model. The bist case puts its strong
       site on tap 0 at the natural spacing, where tap 64 differs from tap 0.
   * - R4
     - BIST started mid-symbol left March patterns in every macro, and the
       next fit read them as the previous symbol. After ``rst_n`` the first
       symbol paired with uninitialised memory and sent an X into both
       integrators.
     - high
     - Valid bits per pilot bank and tap store slot, cleared by ``rst_n`` and
       at BIST entry and exit. Loops update only from a valid pair. During
       BIST the pilot port is held off and both NCO words are frozen.
     - testbench run ``bist``: BIST in mid-traffic, then checked traffic; the
       four-state simulation from reset with no X on a control output.
   * - R5
     - With one site out of view its window holds noise and the loop random
       walks onto an alias. Overlapping windows leave noise for the second
       cluster, and delay order swaps as the train passes the midpoint.
     - medium
     - Cluster powers are reported. A loop holds when its window is weak or
       the windows overlap. Estimates are matched to loops by frequency.
     - testbench run ``errors``: one cluster absent, windows overlapping,
       clusters swapping delay order.
   * - R6
     - The fitter measures absolute Doppler on pilots that are not
       derotated. A PI loop fed the estimate itself integrates a constant and
       runs away.
     - high
     - Each loop's error is the estimate minus its own word.
     - model self-check and testbench run ``converge``: the loops settle on
       +1.2 and -1.2 kHz and hold there.
   * - R7
     - TRS symbols are 4, 10 and 4 symbols apart. Scaled as 4 symbols, a
       10-symbol pair at 1.13 kHz reads 2.8 kHz. The pilot port carried no
       symbol index.
     - high
     - ``s_axis_pilot_tuser`` carries slot and symbol, and only the two
       symbols of one slot, four apart, form a pair.
     - testbench runs ``workload`` and ``errors``: pairs over several slots,
       and a pair across slots that is never used.
   * - R8
     - A registered copy of ``m_axis_derot_tready`` lets one beat overwrite
       another and sends a beat twice. The skid depth was not stated.
     - medium
     - ``m_axis_derot_tready`` drives the output load enable and skid select
       directly. The skid buffer holds every beat in flight.
     - testbench run ``backpressure``: random and long stalls, order checked,
       no loss and no repeat.
   * - R9
     - Five hold buffers on each of the 1,278 macro inputs take 7.2% of the
       planned cell area and leave too little of the 8% hold budget for the
       shift paths at the fast corner.
     - high
     - The macros' clock pins are taken off the register tree after clock
       tree synthesis and clocked about 60 ps early at the fast corner.
     - own hold-buffer area script after routing; hold at the fast corner in
       every mode. Run signoff-l3-l: lead 45.4 to 58.2 ps at the pilot
       macros at FF (68.7 ps tap store, 68.4 ps profile macro), worst macro
       input hold slack 40.8 ps on the extracted wires before the ECO's
       repair, worst hold slack +6.3 ps at FF in every mode on a register
       path, hold buffers 0.88% of cell area (``make check-layout``).
   * - R10
     - M6 and M8 are both horizontal, so the grid needs M7 straps. They take
       tracks that the plan had given to signals, which leaves about 55% of
       M7 and not 67%.
     - medium
     - M7 straps lie outside the reserved third, and the channel fan-out is
       sized against the share that is left.
     - floorplan check in CI (M7 reservation and track share); the global
       route overflow report per layer.
   * - R11
     - The tap store's pins faced a pong macro's back or the east edge, and a
       90 degree turn makes the row 266 um long in a 236 um core.
     - medium
     - The tap store is mirrored with its pins east into a channel of its
       own, so the row has five channels.
     - floorplan picture and the floorplan check in CI (orientation,
       channels).
   * - S1
     - The plan gave no tap spacing or origin. At the natural 10.2 ns
       spacing 64 taps span 195 m of path difference, so about 98 m from the
       midpoint one site leaves the profile. Spread over 8.33 us, a path
       between taps is about 26 dB down.
     - high
     - ``TAP_STEP``, ``TAP_ORIGIN`` and ``PILOT_SPAN`` set spacing, origin and
       the pilots used. The reset values give taps 130 ns apart over
       +/-4 us, each as wide as its spacing.
     - model self-check; testbench run ``workload`` with fractional delays
       on both sides of the origin, and run ``bist`` with the full pilot span
       at the natural 10.2 ns spacing.
   * - S2
     - ``axil_rst_n`` falling just before an ``aclk`` edge changes the
       configuration flops inside their setup window, and ``clk`` logic reads
       them over paths timed as synchronous. No minimum reset length or
       single-domain effect was stated.
     - high
     - The logic behind each reset takes a copy delayed by two flops, so its
       reset starts and ends on a clock edge. Port gates stay closed until
       it ends. Minimum lengths and single-domain effects are specified.
     - testbench run ``resets``; gate-level runs from random start states.
   * - S3
     - BIST started after 400 of 819 beats. The source sends the other 419
       beats, ``tlast`` arrives at beat 819 and the bank is marked valid with
       BIST data in words 0 to 399. A paused pass resumes on overwritten
       pilots.
     - high
     - BIST entry abandons the open symbol and aborts all correlator,
       clustering and fitter work. After BIST, beats up to and including the
       abandoned symbol's ``tlast`` are discarded.
     - testbench run ``bist`` (case ``bist_mid``).
   * - S4
     - Beats accepted at edges 0, 4, 8 and 12 with the output stalled from
       edge 12: a three-beat skid buffer, with a registered fill level,
       accepts a fifth beat at edge 16 and loses one.
     - high
     - The skid buffer holds four beats.
     - testbench run ``backpressure``: long stalls starting at every phase of
       the four-cycle spacing with the source at full rate.
   * - S5
     - With one cluster faded, its noisy estimate and the good one are both
       nearest one loop. Least total distance then pulls the other loop onto
       the wrong site. After reset every match is a tie.
     - medium
     - Clusters below the threshold are left out of matching. Two valid
       estimates go in frequency order, a single one to the nearer loop, and
       ties go to loop 0.
     - model self-check; testbench run ``errors``.
   * - S6
     - The slot number repeats every 10 ms frame. A first symbol kept from
       one frame pairs with a second symbol of the next, 10.1 ms later, and
       850 Hz reads as about -2,654 Hz.
     - high
     - Only consecutive symbols pair. A symbol that is invalid or is not the
       partner ends the pending one, and so does ``PAIR_TIMEOUT``.
     - testbench run ``errors``: split pairs across slots and across a gap
       longer than the timeout.
