# Corvallis-AFC

Corvallis-AFC is the dual-Doppler frequency tracker of a 5G handset modem. On a
high-speed-train single-frequency network the tracking pilots reach the handset
from two sites with opposite Doppler. The block correlates the TRS pilots of
four receive antennas into a 64-tap delay profile, splits it into two delay
clusters, fits one frequency per cluster and steers two frequency-locked loops.
Each loop drives an NCO derotator on the 122.88 Msps sample stream ahead of
channel estimation. It is one flat block on ASAP7 at 983.04 MHz, with ten SRAM
macros, full scan, memory BIST and an IEEE 1149.1 TAP.

![routed layout of run l3-k without fill and filler cells: the macro row along the north edge with its channels, the logic band below with the profile macro, and the M7 and M9 straps](runs/route_l3k.png)

The picture is of run l3-k, drawn by `flow/picture.py` from its final DEF.

## Release 1.3

Release 1.3 is commit 1720e8b. Its figures come from one
uninterrupted `make signoff` from a clean checkout of commit 44eeffc into an
empty build folder (run l3-k, `runs/signoff_l3k.rst`). The commits after
44eeffc add `make ir-currents`, which `make signoff` does not run, and change
documents and run records. The design is signed off, and every own step of
the same `make signoff` passed:

    SIGNOFF PASS corvallis_afc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: every step passed

`signoff run signoff/corvallis_afc.toml --release -j 10` on the same build
folder, after `make signoff` had written signoff-l3-k's figures into
`runs/signoff.csv`, passed in 62 minutes, its record check comparing those
figures:

    SIGNOFF PASS corvallis_afc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 changes three things from release 1.2:

- The ECO chooses how many `aclk` balance buffers to take out from the
  crossing paths of both directions in the functional and the shift view,
  and repairs hold to a margin of 7 ps (3 ps before), since a top level's
  own timing reads a block's hold a few ps worse than the block alone. Hold
  rose to +6.9 ps at FF and setup fell to +2.4 ps at SS.
- Each mode and corner has an early timing model (`_min`), fitted to the
  block's output hold, for the top level's early side.
- The SDC views are self-contained, and the TAP map gives the shift order
  and the BIST sequence.

After the release, main adds `make check-model-top` to `make signoff`. It
times the timing models at a small top level against flat timing of the
netlist and SPEF, and it fails on release 1.3's views, so `make signoff` on
main now ends with a failed step (see Open below and `runs/model_top_l3k.rst`).
The design, the flow and the views are unchanged.

Release 1.2 (commit 9ed339f, run l3-i) was signed off, with every own step
passing. Release 1.1 (commit a38cb86, run l3-f) had SIGNOFF PASS, but two own
checks failed on it, so its views were not fit for hand-off. Release 1.0
(commit eb8f1bf, figures from commit 966749e on run l3-e) was not signed
off. Its open item was the FF slew on one fitter net.

## Targets and results

Figures come from the sign-off command on the final database of run l3-k
(signoff-l3-k, commit 44eeffc) and from the own steps of the same `make
signoff`, unless a row names another run. Runs l3-e to l3-k are the same up
to the ECO, so the figures named l3-e hold for all of them.

| target | limit | result | run |
|---|---|---|---|
| core clock `clk`, setup | 983.04 MHz (1.017253 ns), no violation | +2.4 ps at SS in func, capture and bist; +137 ps at TT, +199 ps at FF; shift +2.21 ns | signoff-l3-k |
| hold, every mode | no violation | +12.6 ps at SS, +10.7 ps at TT, +6.9 ps at FF, on register paths | signoff-l3-k |
| symbol time (`symbol_cycles`) | at most 140,000 cycles | 73,024 | signoff-l3-k, bench |
| derotator latency (`derotator_latency`) | at most 12 cycles | 11 | signoff-l3-k, bench |
| BIST on all ten macros (`bist_cycles`) | at most 50,000 cycles | 5,147 to 5,163 on the RTL; the bist and bist_fault runs pass on the synthesized and the final netlist | signoff-l3-k, bench and gatesim |
| correlator lanes | 3 to 6 | 3 | synth-l3 |
| synthesized cells | at most 150,000 (1.5 x 100,000) | 118,817 (110,228 without buffers and ties) | signoff-l3-k, size |
| code coverage | 90% of lines and of branches | 99.5% of lines, 98.5% of branches | signoff-l3-k, coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), control 90% (18 of 20) | signoff-l3-k, mutants |
| die and core | 286.2 x 192.24 um die, 1.5:1 core | 286.2 x 192.24 um die (55,019 um2), 281.88 x 187.92 um core (1.50) | signoff-l3-k, goals |
| starting utilization | 52% | 51.6% after taps | `make check-layout` |
| SLVT share | at most 25% of cells | 21.64% of cells, 19.43% of cell area | `make check-layout` |
| hold buffers | under 8% of cell area | 1,815 buffers, 0.83% of cell area | `make check-layout` |
| scan chains | 16, lengths within 2% | 16 chains of 694 and 695 flops (0.14%), one lockup latch, each `scan_out` gated by `test_mode`; shift simulation of every chain and the four-state check on the final netlist pass | `make check-scan-final scan-shift` |
| macro clock lead (review finding R9) | about 60 ps at FF | 42.8 to 55.6 ps at the pilot macros, 66.6 at the tap store, 70.4 at the profile macro; every macro input meets hold | `make clock-report`, signoff-l3-k |
| clock skew and balance | | skew 51.1 ps on `clk` at SS (`make clock-report`); `aclk` mean arrival 17.5 ps behind `clk` at SS and 3.2 ps at FF (41 ps behind in signoff-l3-a, 6.9 ps ahead in signoff-l3-i); the worst crossing setup +2.4 ps | signoff-l3-k |
| global routing | no overflow | no overflow on M2 to M7, M2 at 49.1% of its capacity | l3-e to l3-k |
| detailed routing | no violation | 0 router violations; sign-off finds 0 shorts and 0 opens of 123,397 signal nets | l3-k, signoff-l3-k |
| DRC, LVS, GDS | clean | drc and lvs pass (the kit has no device deck; the drc deck ran on 116 of 580 windows) | signoff-l3-k |
| power at full load | | 94.7 mW at SS, 50.9 mW of it the macros' estimate | signoff-l3-k; macro share from signoff-l3-e |
| static IR drop | at most 2.4% | 1.68% on VDD, 1.31% on VSS (4.67% and 4.23% on the old grid) | signoff-l3-k, `runs/ir_grid.rst` |
| slew | at most 0.32 ns | 0 pins over; worst 0.2764 ns at FF, 0.2735 ns at SS (0.3322 ns at FF in signoff-l3-e) | signoff-l3-k |
| port buffers | every port buffered | every port buffered | signoff-l3-k |
| M7 tracks left to signals | at least 50% | 51.9%, the reserved third of M7 empty | `make check-layout`, l3-k |
| timing models at a top level | | optimistic by up to 18.5 ps (input setup) and 7.5 ps (output setup) at SS with a 58 ps input edge and a BUFx4 on each clock pin, up to 55.5 ps on input setup with 11 fF more on the pin nets; fails | `make check-model-top` on l3-k's views |
| timing models against the block | | inputs within 0.01 ps (fitted to the block's derated slack; 5.3 to 20.3 ps optimistic as written); clock-to-output within 0.29 to 0.45 ps; output hold of the early models within 0.42 ps; no `scan_out` arc in func and bist | `make check-timing-models`, l3-k |
| CI time | about 20 minutes | 11 to 17 minutes on a quiet machine (29 beside other runs), from 51 before timing-driven placement left CI | dry runs of `.ci/run` |

## Status

Closed:
- specification, interface specification, integration notes and review table (`doc/`)
- bit-accurate reference model and the generated test cases
- RTL of every unit at full size, `LANES` = 3, frozen at commit bc96e23
- self-checking testbench with eleven runs, passing on the RTL and, in sign-off's gate-level runs, on the synthesized and the final netlist
- code coverage and mutants above their bars
- setup and hold in every mode and corner, the shorts at the macro row, the static drop, the port buffers and the clock balance, each fixed at its cause and passed from signoff-l3-e on
- the FF slew on one fitter net, split in the ECO and passed from signoff-l3-f on
- SIGNOFF PASS from one uninterrupted `make signoff` on a clean checkout, with every own step passing (run l3-k, release 1.3)
- 16 scan chains with their chain file, STIL definition and shift simulation on the final netlist, and each `scan_out` held at 0 outside test mode by its `test_mode` gate
- the four-state check on the final netlist
- flow from RTL to GDS with the timing ECO on the routed database, from a clean build folder in `make signoff`
- the hand-off views, built from the ECO's database and checked (`views: 54 passed`), the timing models fitted to the block's derated slack and written without the SDC's output load, with an early model for each mode and corner
- `make check-layout`, with the macros' LOCKED status kept through the ECO
- the static drop by layer group on the final layout and the grid currents by layer (`make ir-layers`, `make ir-currents`, `runs/ir_grid.rst`)

Open:
- the timing models are optimistic at a top level, by up to 18.5 ps on input setup and 7.5 ps on output setup at SS and 2.9 ps on output hold at FF, because their setup and hold values are scalars and their clock-to-output tables depend on load only; `make check-model-top` fails on release 1.3's views (9,854 of 21,600 rows), and the integration notes give the margins that the top level needs until the models carry slew-dependent tables
- mutants 7, 21 and 25 survive, each listed with its argument in the verification plan (`doc/verification.rst`)
- the timing-model check's input rows confirm the fit of the models rather than measure them, because the values that it compares are the ones that were fitted; `make check-model-top` is the independent measure, and it fails (first item)

## Size against the plan

The plan estimated about 50,000 placed instances. At `LANES` 3, the smallest
value the specification accepts, synthesis gives 118,817 cells (110,228
without buffers and ties), and the final layout of run l3-k places 123,048
cells with the taps, the buffers of the tree and the repairs and the 16 `scan_out` gates, before fill. A lane is about 13,000 cells, and the fitter and the
derotator about 23,000 each, because the arithmetic that the specification
fixes (eight partial-product multipliers per lane, 36-bit accumulators, the
CORDIC stages) maps onto ASAP7's small cells. ABC's mappings changed the count
by less than 6% (`runs/synth_size.rst`). The locked size bar allows 1.5 times
100,000 synthesized cells, which the netlist meets.

## Hand-off views

`make views` writes them to `build/flow/views` from the ECO's final database,
and `make signoff` checks them (`scripts/check_views.sh`,
`scripts/check_timing_models.sh`, `scripts/check_model_top.sh`). The integration notes
(`doc/integration.rst`) say how the top level places, supplies, clocks, resets
and tests the block.

| file | contents |
|---|---|
| `corvallis_afc.gds` | layout, fill included |
| `corvallis_afc.lef` | abstract: M1 to M6 obstructed over the die, M7 obstructed only at the block's own shapes, supply pins on M9 |
| `corvallis_afc_m7_bands.txt` | the 32 reserved M7 bands, left and right edge in um |
| `corvallis_afc.v` | final netlist, without physical-only cells |
| `corvallis_afc_SS.spef`, `corvallis_afc_FF.spef` | parasitics of the final layout (one RC model serves both) |
| `corvallis_afc_MODE_CORNER.lib`, `corvallis_afc_MODE_CORNER_min.lib` | timing models for each mode (func, shift, capture, bist) at SS and FF, each written in a session with only its corner loaded: the hand-off model for the late side and the early model, fitted to the block's output hold, for the early side (`read_liberty -max` and `-min`) |
| `MODE.sdc`, `common.sdc` | constraints of each mode; port budgets count from a register near each tree's mean clock arrival, whose pin `flow/view_sdc.tcl` writes into `common.sdc` from the final database with the mean arrivals at SS and FF, so the views read no other file |
| `scan_chains.txt`, `corvallis_afc_scan.stil` | the 16 chains in shift order, and their STIL definition for a test tool (`scripts/scan_def.py`) |
| `tap_instructions.rst` | IR length and codes, data registers with their shift order, IDCODE and the BIST sequence, checked against the RTL |

## Use

The tools are the ones installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. Sign-off is the installed `signoff`
command, which the project needs and does not contain.

| command | what it does |
|---|---|
| `make ci` | the test command: design list, model self-check, TAP map, four-state check, `signoff` lock, design, bench, coverage and mutants, the flow through global placement and scan stitching with its constraint, floorplan and scan chain checks, and `signoff --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | the flow stages, each writing `build/flow/STAGE.odb`; `eco` is the timing ECO on the routed database, which `final`, the views and sign-off read |
| `make gds`, `make views` | the GDS and the hand-off views in `build/flow/views` |
| `make signoff` | every stage from a clean checkout, `signoff run` in every mode and corner, and the project's own view, timing-model, layout, scan, clock and four-state checks on the final database and netlist |
| `make congestion` | the congestion picture of the global route |
| `make check-model-top` | the timing models against flat timing of the netlist and SPEF in a small top level, in every mode at SS and FF (part of `make signoff`) |
| `make ir-currents` | the largest current in each layer and via layer of the grid, overall and around the profile macro, and the worst supply point, from the sign-off command's IR files (after `make signoff`) |
| `make ir-layers` | the static drop with each layer group of the grid made near ideal in turn, from the inputs of the sign-off command's IR step (after `make signoff`) |
| `make cases`, `make lanes`, `make xcheck` | test cases from the reference model, the testbench at `LANES` 3 to 6, and the four-state check on the RTL |

`THREADS` (default 8) pins the thread count, so runs repeat exactly. Detailed
routing and the ECO route run alone at `ROUTE_THREADS` (default 8), since they
take about 41 GB of the 48 GB machine. `SIGNOFF_THREADS` sets the sign-off
command's jobs.

A clean-checkout run of `.ci/run` took 51 minutes before commit 4dd1452,
most of it in timing-driven global placement of 118,000 cells (about 34
minutes). CI now places without timing (`GLOBAL_PLACE=flow/global_place_ci.tcl`,
2.3 minutes at 4 threads), which changes none of the checks that it runs on
the placed database, and runs the four-state check beside the others. Dry runs
on a clean clone with an empty HOME passed in 11 minutes at commits 111187a
and bf40eb8 (at the lowest CPU priority beside a flow run), and in 13 minutes
at commit 520d0e2 beside the flow run of l3-f, and in 15 minutes at the
release commit a38cb86, at the lowest CPU priority beside the release run, and in 11 minutes at commit
2d817bc, after release 1.2, on an idle machine, and in 17 minutes at commit
44eeffc, at the lowest CPU priority beside the sign-off command of run l3-j,
and in 29 minutes at commit 50e44b0, at the lowest CPU priority beside the
release run of l3-k and four timing sessions, with the machine's load at
about 22 on 15 cores, and in 11 minutes at commit 7ab1e81 on an otherwise
idle machine.

The block is flat, so the requirement's flat timing script across a hierarchy
does not apply, and there is none.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the top-level testbench and the macro simulation models |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test cases |
| `tests/scan/`, `tests/xcheck/` | the scan shift and four-state testbenches |
| `flow/` | synthesis settings, flow stages and the SDC of every mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table and verification plan |
| `runs/` | run table and run records |
