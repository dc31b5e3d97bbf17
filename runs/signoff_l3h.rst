Sign-off of run l3-h (signoff-l3-h)
===================================

Run l3-h tested the two fixes that came after release 1.1 on the layout of
that release. It is `make signoff` at commit e49e32c on a copy of run l3-f's
build folder. The stages up to detailed routing have the same inputs at both
commits, so make took them from the copy and started at the ECO. The ECO
found all 16 ``scan_out`` ports without a ``test_mode`` gate and added one
AND gate ahead of each port buffer, together with its usual repair::

   ECO: before, 16 of 16 scan_out ports without a test_mode gate
   ECO: after the slew repair, func setup -0.6 ps, hold -5.3 ps
   ECO: 78 cells added or resized, 161 nets to route again
   ECO: 161 nets routed again

The ECO route ended with no violation after 38 minutes, and the sign-off
command passed in 64 minutes::

   SIGNOFF PASS corvallis_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that failed on l3-f now pass, except for four rows of the
timing-model check:

.. list-table::
   :header-rows: 1

   * - step
     - signoff-l3-f (release 1.1)
     - signoff-l3-h
   * - ``make xcheck-final``
     - failed, 12 ``scan_out`` bits unknown after reset
     - passed
   * - ``make check-scan-final``
     - passed (no gate item)
     - passed, every ``scan_out`` behind its gate
   * - ``make scan-shift``
     - passed, 16 chains
     - passed, 16 chains
   * - ``make check-timing-models``
     - 32 passed, 68 failed (inputs 5.3 to 20.3 ps optimistic)
     - 96 passed, 4 failed (every input arc within 0.01 ps)
   * - setup, worst mode and corner
     - +5.8 ps (SS)
     - +5.8 ps (SS)
   * - hold, worst mode and corner
     - +2.9 ps (FF)
     - +2.9 ps (FF)
   * - power at SS
     - 94.64 mW
     - 94.64 mW
   * - cell area
     - 15,915 um2
     - 15,916.4 um2

The four failed rows were ``scan_out[0]`` in func and bist at SS and FF,
with no clock-to-output arc in the block or in the model::

   FAIL    func     SS      scan_out[0]            clock-to-output       none      none         -   no path in this mode

The gate holds the port at 0 wherever ``test_mode`` is 0, so the check's
expectation was wrong for the gated design, not the model. From commit
e3137a6 the check requires the arc to be absent in func and bist, and fails
where it is present (it fails the ungated database of l3-f with an arc of
221.7 ps). On l3-h's database it passes all 24 rows of func and bist at SS.
It was not run again at FF on l3-h.

The worst paths of every mode and corner are those of l3-f, with the same
start and end points, and their slacks differ by 0.5 ps at most.
