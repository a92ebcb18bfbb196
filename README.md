# Saltpan-LTJ

Saltpan-LTJ is the leapfrog triejoin unit of a graph-query accelerator. It
joins up to four relations stored as sorted tries and streams out the result
tuples. It is built in ASAP7 at 800 MHz as four copies of one hardened
join-engine partition (`ltj_engine`) around a shared top (`saltpan_ltj`),
with 40 SRAM macros. This repository is its implementation: RTL, testbench,
reference model, constraints by mode, the OpenROAD flow with our own
floorplan, power-grid and scan scripts, and the run records.

<img src="runs/saltpan_ltj_route.png" width="300"> <img src="runs/ltj_engine_route.png" width="150">

The routed top (left, top 10, with the thermal-sensor keep-out in red) and
the routed partition (right, engine 8), from the flow's final report.

## Targets and results

Figures come from engine 8 and top 10, both built from the files of the
commit that added this table, with `signoff` on each level and our own
scripts on the final layouts (SS is 0.63 V and 100 C, FF 0.77 V and 0 C).

| target | specification | measured | run |
|---|---|---|---|
| throughput, triangle listing | at least 150 probes per kcycle and context | 166.3 | bench `+test=workload` |
| partition size | 26,000 cells estimated, limit 52,000 | 43,208 after synthesis, 48,973 routed (8 contexts) | engine 8 |
| partition outline | 27,289 to 28,324 um2, 53% and 1.4:1 | 141.264 x 197.10 um (27,843 um2), 52.7% of the core | engine 8, [record](runs/ltj_engine_route8.rst) |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks: setup +18.0 ps at SS, hold +6.0 ps at FF, IR 0.45%, clock slew 50.8 ps | engine 8 |
| top setup and hold, signoff | 800 MHz, every mode | setup and hold met at SS, TT and FF in func and shift | top 10, [record](runs/saltpan_ltj_closure.rst) |
| top signal slew, signoff | 320 ps at SS | 3 pins over, worst 337.1 ps (`m_axi_araddr` port buffers), open | top 10 |
| top clock slew, signoff | 60 ps at TT | met | top 10 |
| static IR drop, top | 2% | 1.28% on VDD, 1.33% on VSS, bumps as the sources on both rails | top 10 |
| top DRC, LVS, routing | clean | pass (sign-off samples 320 of 1,599 windows), pass, pass | top 10 |
| flat timing, routed levels | no violation | met in func and shift at both corners: setup +31.9 ps at slow, hold +6.5 ps at fast | top 10 and engine 8, [record](runs/flat_timing.rst) |
| tap spread, insertion, skew across levels | 20 ps, 600 ps (715 on `ctrl_clk`), 100 ps | 11.1 ps, 458.6 ps (476.7 ps), 67.9 ps on `clk` and 86.0 ps with `ctrl_clk` at SS | `make own-checks`, [record](runs/own_checks.rst) |
| partition insertion and skew | 600 ps, 100 ps | 302.4 ps, 56.9 ps at SS | `make own-checks` |
| SLVT share, hold buffers | at most 35%, at most 10% of cell area | assembled top 12.3%, 6.6%; partition 13.2%, 7.4% | `make own-checks` |
| top size | 14,000 cells estimated, limit 28,000 | 29,824 after synthesis, 33,912 at global route (corrected estimate 33,000; the `size` check allows 1.5 times the limit) | top 10 |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 17 of 20 | [record](runs/mutants.rst) |
| coverage | 90% of lines and branches | partition 99.1% and 97.5% | engine 8 |

## Status

The design is not signed off.

Closed:

- The partition signs off on its locked outline (engine 8, SIGNOFF PASS,
  recorded in `runs/signoff.csv`).
- Top 10 meets setup and hold in every mode and corner, the clock slew
  limit and the skew across both levels, and routes to 0 violations in
  39 minutes.
- Flat timing of the routed levels passes in both modes at both corners,
  and every own script passes on the final layouts: clock tree, cell mix,
  floorplan with the keep-out read against routed wires, scan flush and the
  four-state check of the final netlists.

Open (each in `signoff/pending` where sign-off judges it):

- Signal slew at the top: 3 pins over 320 ps at SS, worst 337.1 ps, on the
  `m_axi_araddr` port buffers, whose wires came out about 40% slower than
  the global-route estimate. The top needs an ECO stage judged on its routed
  parasitics, like the partition's.
- The partition's ECO stage found one endpoint at 6.0 ps against its 6 ps
  hold margin at FF and started a second detailed route, which was stopped
  to keep the session's time; engine 8's base files stand, and `make
  engine-eco` runs the stage again. An ECO route on the routed database is
  the next step.
- `make signoff` has not been run whole from a clean checkout, so there is
  no release yet.

RTL is frozen (the specification, section RTL freeze). The one change since
the freeze registers the AXI4-Lite read address, for the setup miss that
sign-off of top 9 reported.

CI runs the bench of both levels, the mutation check, the self-tests of our
own checks, the counter test, the partition's flow through placement, the
floorplan check and the early sign-off of both levels.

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
| `make xstate-final`, `make xstate-selftest` | the same on the final netlists, and its bad cases |
| `make counter-test`, `make counter-test-mutant` | the counters' high-half rule across a carry, and its bad case |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine-place` | synthesis, floorplan and placement of `ltj_engine` |
| `make top-place` | the same for `saltpan_ltj`, on the partition's views (`make top-engine-views`) |
| `make check-floorplan` | holds the placed partition to the floorplan and scan targets |
| `make check-floorplan-final` | the same on both final layouts, with the keep-out read against routed wires |
| `make engine-final` | the partition through clock tree, routing, fill and GDS |
| `make engine-eco` | the partition's ECO stage on its routed database and parasitics (flavour changes first, routing only for what they leave), to GDS |
| `make top-final` | the top through its H-tree, clock tree, routing, fill and GDS |
| `make top-eco` | the top's ECO stage, the same script with the top's settings; the top's final files are `build/saltpan_ltj/final.*` |
| `make top-power-sources` | writes the bump points into `signoff/saltpan_ltj.toml` from the floorplan |
| `make top-htree-report` | tap arrivals and skew across both levels, one corner a session |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then our own scripts; `make signoff SIGNOFF_FLAGS=--release` is the release |
| `make handoff` | writes and checks the views for chip integration in `build/handoff` (`make handoff-selftest` shows the check fail) |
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
- `doc/interface.rst`: ports and registers of both levels, and the outcome
  wherever requests meet.
- `doc/floorplan.rst`, `doc/floorplan_top.rst`: the physical plan.
- `doc/constraints.rst`: the partition's port budgets, the margins that the
  final partition leaves, and what the top must meet.
- `doc/integration.rst`: integration notes (ports and pin sides, budgets,
  clocks, resets, scan, power, keep-out, layers, views, estimates).
- `doc/design_review.rst`: review findings and what covers them.
- `runs/`: the run table and a record of each run that decided something.
