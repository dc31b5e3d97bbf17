Power grid: rails at the macros and static drop (run l3-d)
================================================================

Run signoff-l3-a failed two checks on the power grid. The routing check found
20 shorts of VDD to the macros' obstructions, and the static drop was 4.67% on
VDD and 4.23% on VSS against 2.4%.

Shorts at the macro row
-----------------------

The tool's own lines::

   shorts  20 shorts: VDD to the obstruction of u_pilot_buffer/g_macro[0].u_sram/ram on M2 at 10.524 106.110 um, ...

The macro row's lower edge is at y 106.080 um, which is not a row boundary.
The row boundary above it lies at 106.110 um. The power grid stage ran before
the taps stage cut the rows at the macros, so pdngen drew every M1 and M2
rail across the whole core width, over the macros as well. The rail at
106.110 um lies 30 nm inside the macro row, where the pilot macros and the
tap store obstruct M1 to M4.

The grid stage now cuts the rows at every macro and its 1.08 um halo before
pdngen, so the rails end at the halo.

Where the drop built up
-----------------------

The worst point was the profile macro (3.3 mW in sign-off's power on 88 um2,
about 20 times the logic band's current density), and the band east of the
last VDD bump column, at 13 to 16 mV. To see which layer held the drop, we ran
OpenROAD's static analysis (`analyze_power_grid`) on the routed database of
signoff-l3-a, with the instance powers of that run's IR step and the bump
points of the sign-off configuration. It gave 4.67% on VDD, the same as
sign-off. Each layer group was then given near-zero resistance in turn, and
the table lists how much the worst drop fell. A long layer made ideal also
carries current sideways to well-fed regions, so the shares overlap and do not
add up.

The variants of the grid were built on the same routed database with the
grid stage of each variant (the signal wires left in place), and judged with
the same analysis. These scripts were scratch runs and are not kept; the
figures of the new design come from the sign-off command.

.. list-table:: VDD worst drop, and its fall with each layer group ideal (mV)
   :header-rows: 1

   * - layers made ideal
     - grid of signoff-l3-a
     - new grid
   * - none (worst drop)
     - 29.4
     - 10.6
   * - M1, M2 rails and V1
     - 6.8
     - 1.9
   * - V2 to V4 (rail via stacks)
     - 1.3
     - 0.7
   * - M4 (macro pins)
     - 5.4
     - 0.5
   * - M5 and V5
     - 7.9
     - 1.8
   * - M6 and V6
     - 18.4
     - 4.7
   * - M7 and V7
     - 10.6
     - 3.3
   * - M8 and V8
     - 9.0
     - 5.5
   * - M9
     - 2.1
     - 1.6

At the profile macro the current entered through one M6 strap of the core
grid (the macro is 6 um tall, the M6 pitch 5.4 um), which carried it sideways
to a single VDD M7 strap, and that strap carried it up to an M8 strap 5 um
away. Elsewhere most of the drop lay along M8, whose two 1.6 um straps per bump
row and rail fed the cells beyond the last bump column. M9 and the via stacks
to the rails held little.

Fixes
-----

- M8 and M9 carry power alone, so their straps are 2.0 um, the widest the
  layers allow, and M8 has eight straps per bump row and rail (pitch 6.25 um
  per rail, 1.125 um apart, above the 1.0 um spacing of wide metal). M9 keeps
  one strap under each bump column.
- The M8 offset is derived from the profile macro, so a VDD and a VSS strap
  run along its upper and lower edges.
- The profile macro has a grid of its own: M5 at 1.08 um pitch, M6 at
  1.35 um pitch over the macro, vias from M6 to the M7 straps, and M2 to M5
  vias. The macro moved 1.5 um west (`profile_east_gap` 21.5 um), so that two
  VDD M7 straps cross its M6.
- The reserved third of M7 and the M7 straps are unchanged.

.. list-table:: Worst static drop, same analysis (percent of 0.63 V)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - signoff-l3-a (two 1.6 um M8 straps per bump row, one core M6 strap over the profile macro)
     - 4.67
     - 4.23
   * - M8 at 2.0 um and four per bump row, profile macro grid
     - 3.12
     - 1.68
   * - as above, VDD M8 strap over the profile macro
     - 2.89
     - 2.45
   * - as above, profile macro 1.5 um west
     - 2.47
     - 2.05
   * - as above, VDD and VSS M8 straps along the macro's edges
     - 2.43
     - 1.45
   * - eight M8 straps per bump row (kept)
     - 1.69
     - 1.35

Groups of three parallel M9 straps under each bump pad were tried as well.
pdngen kept only one strap of each group, because 0.6 to 1.2 um gaps break the
wide-metal spacing, and that variant was dropped. Shifting the bump columns by
6 um to centre them on the die gave 2.85% against 3.12% on an earlier grid; it
was not kept, because the bump pattern belongs to the top level.

Routing cost and what is unchecked
----------------------------------

The grid below M7 changed only over the profile macro (a 24 x 6 um patch of
M5 and M6). M8 and M9 carry no signals. The routing cost is judged at global
route of the new design, and the figures of sign-off on the new routed
design replace the estimates above once its run is recorded.

Sign-off on the new grid
------------------------

Run l3-e routed the design on the new grid with no global-route overflow (M2
at 49.1% of its capacity, as before) and no router violation, and sign-off's
own analysis of its final database (run signoff-l3-e) gives::

   VDD  Worstcase IR drop: 1.06e-02 V   Percentage drop  : 1.68 %
   VSS  Worstcase IR drop: 8.24e-03 V   Percentage drop  : 1.31 %

.. list-table:: Worst static drop, sign-off's analysis (percent of 0.63 V, limit 2.4%)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - signoff-l3-a (old grid)
     - 4.67
     - 4.23
   * - signoff-l3-e (new grid)
     - 1.68
     - 1.31

Layer shares on the final layout
--------------------------------

``make ir-layers`` (``scripts/ir_layers.tcl``) repeats the analysis of the
layer shares on the final layout. It reads the inputs that sign-off's own IR
step used (instance powers, layer resistances, bump points and database),
runs OpenROAD's static analysis once with them and stops unless that baseline
agrees with sign-off's worst drop within 0.1 mV. It then runs once more for
each layer group, with that group at 1e-4 of its resistance. M3 carries only
via landing pads on the supply nets and is left at its resistance in every
run. We ran it on signoff-l3-f, whose layout differs from the later ones only
by the ECO's cells, and both baselines equalled sign-off's to the microvolt.

.. list-table:: Worst drop with each layer group ideal, signoff-l3-f (mV)
   :header-rows: 1

   * - layers made ideal
     - VDD
     - VSS
   * - none (worst drop)
     - 10.56
     - 8.24
   * - M1, M2 and V1 (rails)
     - 8.69
     - 7.35
   * - V2 to V4 (rail via stacks)
     - 9.78
     - 7.72
   * - M4
     - 9.12
     - 8.00
   * - M5 and V5
     - 8.76
     - 6.38
   * - M6 and V6
     - 5.65
     - 5.84
   * - M7 and V7
     - 6.34
     - 5.62
   * - M8 and V8
     - 5.40
     - 5.50
   * - M9
     - 9.04
     - 5.60

On VDD the drop is shared by M6, M7 and M8, each worth 4 to 5 mV, and the
rails, the via stacks, M4, M5 and M9 hold 0.8 to 1.9 mV each. The VDD falls
agree with the estimate for the new grid above within 1 mV, except that M4
holds 1.4 mV (0.5 estimated). On VSS no group holds more than 2.7 mV. Each
row is a run of its own and the worst point moves between them, so the falls
overlap and add up to more than the drop. One analysis took about 2 minutes
on one thread and 3.5 GB.

Currents by layer in sign-off's analysis
----------------------------------------

Sign-off's IR step writes the voltage at every cell's supply terminal and the
current in every resistor of the grid. ``scripts/ir_currents.py`` reads both
files of a run and lists, for each layer and via layer, the largest current
in the whole grid and within 20 um of the profile macro's supply point. On
signoff-l3-i it gives::

   VDD: worst 10.56 mV (1.68%) at u_power_profile/u_sram/ram (255.2, 55.0) um
   VSS: worst 8.24 mV (1.31%) at g_lane\[1\].u_lane/ring_re\[95\]$_DFFE_PP_ (232.1, 189.5) um; u_power_profile/u_sram/ram 6.98 mV

.. list-table:: Largest current per layer, signoff-l3-i (mA)
   :header-rows: 1

   * - layer
     - VDD, whole grid
     - VDD, near the profile macro
     - VSS, whole grid
     - VSS, near the profile macro
   * - M1 and M2 rails
     - 0.026
     - 0.016
     - 0.020
     - 0.015
   * - V1 to V3 (rail via stacks)
     - 0.041
     - 0.027
     - 0.041
     - 0.029
   * - M4
     - 0.243
     - 0.243
     - 0.351
     - 0.351
   * - V4
     - 0.232
     - 0.232
     - 0.191
     - 0.191
   * - M5
     - 0.281
     - 0.281
     - 0.222
     - 0.222
   * - V5
     - 0.438
     - 0.400
     - 0.479
     - 0.325
   * - M6
     - 0.724
     - 0.589
     - 0.600
     - 0.600
   * - V6
     - 0.994
     - 0.863
     - 1.044
     - 1.044
   * - M7
     - 0.985
     - 0.959
     - 1.000
     - 0.933
   * - V7
     - 0.396
     - 0.396
     - 0.556
     - 0.491
   * - M8
     - 1.834
     - 1.834
     - 2.395
     - 2.315
   * - V8
     - 0.494
     - 0.361
     - 0.681
     - 0.681
   * - M9
     - 1.853
     - 1.708
     - 4.350
     - 3.166

The VDD worst point is still the profile macro's own terminal. The largest
VDD currents of M4, M5 and M8 lie beside it, and those of M7 and V6 within 15%
of their largest. The macro's current thus rises from its M4 pins through its
own M5 and M6 grid and the V6 arrays into the M7 straps, and the M8 straps
along its edges carry it to the bumps. The rails
and their via stacks carry under 0.05 mA anywhere. On VSS the worst point is a
lane register at the north edge, and M9 carries the largest current of the
grid. The layer shares of the drop are in the table
before this one.

``make ir-currents`` on signoff-l3-k gives every figure of the table again
within 0.001 mA, and the same worst points (10.56 mV on VDD, 8.25 mV on VSS).

These files exist only for the new grid. The database and the sign-off folder
of signoff-l3-a were not kept, so the same table for the old grid was not
made, and the before side of the per-layer comparison is the VDD estimate at
the head of this record.
