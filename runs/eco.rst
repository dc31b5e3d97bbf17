Timing ECO on the routed database (trial eco-l3-a)
=================================================

The ECO stage (`flow/eco.tcl`, then `flow/eco_route.tcl`) reads the routed
database, extracts it with the platform's rules, and reads the parasitics back
for SS and FF. It balances `aclk` against `clk` by taking balance buffers out
at the `aclk` port, repairs slew, setup and hold with the unchanged cells
locked, and routes the touched nets again. The trial ran on the routed design
of run signoff-l3-a, before the stage was put in the chain.

Extraction against sign-off
---------------------------

The stage's first figures, on the same database that sign-off judged::

   ECO: before, clk mean arrival 298.6 ps, aclk 339.6 ps (slow corner)
   ECO: before, aclk to clk setup -19.2 ps, aclk to clk hold 34.3 ps, clk to aclk setup 354.2 ps, clk to aclk hold -50.0 ps
   ECO: before, func setup -19.2 ps, hold -50.0 ps; shift hold -52.6 ps

.. list-table::
   :header-rows: 1

   * - figure at SS
     - flow's extraction
     - sign-off (run signoff-l3-a)
   * - ``clk`` mean register arrival
     - 298.6 ps
     - 298.6 ps
   * - ``aclk`` mean register arrival
     - 339.6 ps
     - 339.6 ps
   * - worst setup slack, func
     - -19.2 ps
     - -19.2 ps
   * - worst hold slack
     - -50.0 ps (func), -52.6 ps (shift)
     - -52.3 ps

A first version extracted once with two corners loaded, and the fast corner
kept no parasitics. That gave 193.6 ps for the `clk` mean, +88 ps of setup
and -172 ps of hold, so it repaired the wrong paths. Reading the SPEF back
with `read_spef -corner` for each corner gave the figures above. The stage
repairs setup to +5 ps and hold to 3 ps above the SDC's 8 ps uncertainty,
which covers the 2.3 ps seen between the two extractions. TT is not loaded by
the flow; sign-off's TT hold (-30.7 ps) lay between its SS and FF figures.

Clock balance
-------------

Moving `aclk` earlier by d raises the `aclk` to `clk` setup slack and lowers
its hold slack by d, and the `clk` to `aclk` paths move the other way. With
-19.2 and +34.3 ps one way and +354 and -50.0 ps the other, the crossing
paths gain most with `aclk` moved about 40 ps earlier. The stage takes out the
balance buffers from the port side while that brings the `aclk` mean nearer
the `clk` mean::

   ECO: 2 of 10 aclk balance buffers to come out, -9.9 ps of aclk lateness expected

What failed
-----------

The repair added 44 hold buffers and 10 slew buffers and found no setup path
left after the balance change (54 cells, 105 nets to route again). The
detailed router then ran in the same session beside the timer and the
parasitics, grew to 46.7 GB at 20% of its first pass, and the kernel killed it
(the machine has 48 GB, and other runs held about 20 GB at the time). The
router now runs in a session of its own (`flow/eco_route.tcl`) on the
repaired database and its guides, alone on the machine like the full route.
The trial's figures after routing were therefore not reached, and the new
design's ECO is recorded in its own run.

Run l3-e later showed the likely cause. The trial's repair session had
extracted the database in memory and then written it, and extraction drops the
router's patches, so the router found every patched via again as a violation
(1,166,326 at 30% of its first pass in l3-e, at 45.4 GB). The stage now
extracts in a session of its own (`flow/eco_extract.tcl`) and the repair reads
its SPEF (`runs/route_l3e.rst`).

Slew on extracted wires (run l3-f)
----------------------------------

Run signoff-l3-e left 15 pins over the 0.32 ns slew limit at FF, all loads
of one 55-pin fitter net driven by a BUFx10::

   u_fitter/_29592_/A1                   320.0000  332.1759  -12.1759 (VIOLATED)

The ECO's `repair_design` had listed that net among its slew violations
and reported it repaired, but added no buffer. The resizer judges a net on
its own wire estimate, while the routed net carries 14.9 fF of extracted
wire beside 23 to 36 fF of pin load at SS and 28 to 42 fF at FF. The fast
corner's input pins are about a fifth heavier than the slow corner's, so
the net passed at SS (0.310 ns) and failed at FF. A threshold swap of the
driver, probed on the final database, reached only 0.3306 ns.

The stage now reads the timer's slew report at both corners on the flow's
extraction, with the limit lowered by the 10% margin, and splits each net
it finds: the half of its loads farther from the driver, along the longer
side of the loads' box, moves to a new BUFx10 at their centre. Nets with
fewer than four loads are left to `repair_design`, and clock nets to the
clock stage. On the routed database of run l3-e the repair stage gave::

   ECO: before, 5 nets within 10% of the 320 ps slew limit at SS or FF
   ECO: slew on bist_active, 10 loads, 5 moved to eco_slew_buf017281 at (108.1, 169.2) um
   ECO: slew on u_ingest/_0113_, 2 loads, left to repair_design
   ECO: slew on pilot_wr_data[86], 5 loads, 3 moved to u_pilot_buffer/eco_slew_buf117282 at (99.2, 171.2) um
   ECO: slew on u_fitter/net12404, 55 loads, 27 moved to u_fitter/eco_slew_buf217283 at (51.8, 47.3) um
   ECO: slew on pilot_wr_data[90], 5 loads, 3 moved to u_pilot_buffer/eco_slew_buf317284 at (98.9, 171.9) um

That trial stopped after the repair stage, and the routed result comes from
the whole run l3-f (`runs/signoff_l3f.rst`).
