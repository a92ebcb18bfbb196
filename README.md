# Saltpan-LTJ

Saltpan-LTJ is the leapfrog triejoin unit of a graph-query accelerator. It
joins up to four relations stored as sorted tries and streams out the result
tuples. It is built in ASAP7 at 800 MHz as four copies of one hardened
join-engine partition (`ltj_engine`) around a shared top (`saltpan_ltj`),
with 40 SRAM macros. This repository is its implementation: RTL, testbench,
reference model, constraints by mode, the OpenROAD flow with our own
floorplan, power-grid and scan scripts, and the run records.

<img src="runs/saltpan_ltj_route.png" width="300"> <img src="runs/ltj_engine_route.png" width="150">

The routed top (left, top 9) and the routed partition (right, engine 7),
from the flow's final report.

**Status.** The design is not signed off. Both levels are full size at
800 MHz and both are routed to GDS with no router violation.

- Partition (`ltj_engine`): **SIGNOFF PASS** (27 checks) on engine 7
  after its ECO. Engine 7's own sign-off run had failed only on 16 signal
  slews and one clock pin's slew; the ECO stage (`make engine-eco`) mends
  both on the global-routed database and the flow routes it again to 0
  violations ([record](runs/ltj_engine_eco.rst)).
- Top (`saltpan_ltj`): top 9 is routed with the scripted H-tree and its
  GDS merges the partition's GDS of engine 7 before its ECO. Its whole
  sign-off run passed DRC, LVS, routing, mutants, bench and coverage; after
  the fixes it found, a second run (all checks but DRC and mutants) passed
  22 checks, including equivalence, rtl, gatesim 24 of 24, parasitics and
  structure, and failed slack, clocks, electrical, ir, levels and record
  ([record](runs/saltpan_ltj_route.rst)). `levels` passes since the
  partition's PASS run (`--only levels`); the others stand in
  `signoff/pending`. The top's GDS still holds the partition before its
  ECO: `make top-final` must merge the ECO'd partition, and DRC and LVS run
  again on it.
- Skew across both levels is 154.2 ps at SS against 100 ps (98.1 ps at
  FF), set by the merger's late landing-entry gate trees.
- The scan flush passes through all eight chains of the routed top
  (39,747 scan flops). Flat timing of the routed levels is in the table.
- RTL is frozen as of this commit (see the specification, section RTL
  freeze): after the freeze an RTL change needs a reason from a report, a
  review finding or a failing test.

CI runs the bench, the mutation check, our own checks' self-test, the
partition's flow through placement, the floorplan check and the early
sign-off of both levels. `make signoff` rebuilds both levels from a clean
checkout to GDS, runs `signoff` on each and then our own scripts; it has
not been run whole from a clean checkout, since it takes about six hours
on 8 threads.

Figures come from this commit's flow, with the runs named in the table and
in [runs](runs/README.rst): engine 7 and its ECO for the partition, top 9
for the top.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput, triangle listing | at least 150 probes per kcycle and context | 166.3 | bench `+test=workload` (`make bench`) |
| partition size | 26,000 cells estimated, limit 52,000 | 43,563 after synthesis, 51,656 at global route (8 contexts) | [record](runs/ltj_engine_place.rst) |
| partition outline | 1.4:1 at 53% utilization | core 134.784 x 189.54 um, 56.2%; routed 7,173.7 um2 of cells and 7,174 um2 of macros give 139.06 x 194.68 um at 53% | engine 7 ECO |
| partition setup and hold, signoff | 800 MHz, no violation | engine 7 ECO: setup +58.6 ps at SS, hold +5.8 ps at FF | [record](runs/ltj_engine_eco.rst) |
| partition DRC, LVS, IR | clean, 1% | engine 7 ECO: pass, pass, 0.57% VDD | [record](runs/ltj_engine_eco.rst) |
| partition clock insertion, skew | 600 ps, 100 ps | 306.5 ps, 74.7 ps at SS; 196.2 ps, 56.0 ps at FF | [own checks](runs/own_checks.rst) |
| SLVT share, hold buffers | at most 35%, at most 10% of cell area | partition 12.5%, 7.9%; assembled top 11.5%, 7.5% | [own checks](runs/own_checks.rst) |
| flat timing, routed levels | no violation | setup -3.0 ps at slow (one top path), hold +10.1 ps slow, +0.7 ps fast | [record](runs/flat_timing.rst) |
| top setup and hold, signoff | 800 MHz, no violation | top 9: setup -3.0 ps at SS (one endpoint), func hold met, shift hold -32.7 ps at FF | [record](runs/saltpan_ltj_route.rst) |
| top DRC, LVS, routing | clean | top 9: pass, pass, pass | [record](runs/saltpan_ltj_route.rst) |
| top size | 14,000 cells estimated, limit 28,000 | 29,783 after synthesis, 36,950 at global route (corrected estimate 33,000; the `size` check allows 1.5 times the limit) | [record](runs/saltpan_ltj_place.rst) |
| top tap spread, insertion, skew across levels | 20 ps, 600 ps (715 on `ctrl_clk`), 100 ps | 12.9 ps; 525.1 ps (450.4); 139.7 ps at SS (open), 92.1 ps at FF | [own checks](runs/own_checks.rst), top 9 |
| static IR drop, top | 2% | 6.2% on VDD, open | top 9 |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 17 of 20 | [record](runs/mutants.rst) |
| coverage | 90% of lines and branches | top 99.0% and 97.6%, partition 99.1% and 97.4% | [record](runs/coverage.rst) |

## Using it

The project needs the `signoff` command (the sign-off tool of this
workplace), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3.11. `build/` is where
everything is built; it may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing; `.ci/run` calls it |
| `make bench` | design and bench checks of both levels with `signoff` |
| `make mutants` | the mutation check of the bench |
| `make xstate` | four-state reset check in Icarus |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine-place` | synthesis, floorplan and placement of `ltj_engine` |
| `make top-place` | the same for `saltpan_ltj`, on the partition's views (`make top-engine-views`) |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make engine-final` | the partition through clock tree, routing, fill and GDS |
| `make engine-eco` | the partition's ECO stage, judged on its routed parasitics, to GDS |
| `make top-final` | the top through its H-tree, clock tree, routing, fill and GDS |
| `make top-htree-report` | tap arrivals and skew across both levels, one corner a session |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then our own scripts |
| `make handoff` | copies the views for chip integration to `build/handoff` |
| `make own-checks-engine` | clock insertion, skew, SLVT share and hold-buffer area of the routed partition |
| `make own-checks-selftest` | shows that each own check fails on a bad case |
| `make scan-flush-engine`, `make scan-flush-top` | shifts a pattern through every scan chain in Verilator |
| `make flat-timing FLAT_CORNER=slow` | flat timing of the top with four partitions in sta (also `fast`) |
| `make scan-flush-selftest`, `make flat-timing-selftest` | shows that these two fail on bad cases |
| `make early` | `signoff run --early` on both levels |

A stage of the flow runs again only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification (function, join algorithm, probe count,
  pipelines, clocks and resets, size).
- `doc/interface.rst`: ports and registers of both levels.
- `doc/floorplan.rst`, `doc/floorplan_top.rst`: the physical plan.
- `doc/design_review.rst`: review findings and what covers them.
- `runs/`: the run table and a record of each run that decided something.
