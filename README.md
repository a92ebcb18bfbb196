# Saltpan-LTJ

Saltpan-LTJ is the leapfrog triejoin unit of a graph-query accelerator. It
joins up to four relations stored as sorted tries and streams out the result
tuples. It is built in ASAP7 at 800 MHz as four copies of one hardened
join-engine partition (`ltj_engine`) around a shared top (`saltpan_ltj`),
with 40 SRAM macros. This repository is its implementation: RTL, testbench,
reference model, constraints by mode, the OpenROAD flow with our own
floorplan, power-grid and scan scripts, and the run records.

<img src="runs/saltpan_ltj_route.png" width="300"> <img src="runs/ltj_engine_route.png" width="150">

The routed top (left, top 11, with the thermal-sensor keep-out in red) and
the routed partition (right, engine 8), from the flow's pictures of the
final databases.

## Targets and results

Figures come from engine 8 after its ECO and top 11, built from the files
of commit a1a5c09 (the flow has not changed since), with `signoff` on each
level and our own scripts on the final layouts (SS is 0.63 V and 100 C, FF
0.77 V and 0 C).

| target | specification | measured | run |
|---|---|---|---|
| throughput, triangle listing | at least 150 probes per kcycle and context | 166.3 | bench `+test=workload` |
| partition size | 26,000 cells estimated, limit 52,000 | 43,208 after synthesis, 48,973 routed (8 contexts) | engine 8 |
| partition outline | 27,289 to 28,324 um2, 53% and 1.4:1 | 141.264 x 197.10 um (27,843 um2), 52.7% of the core | engine 8, [record](runs/ltj_engine_route8.rst) |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks: setup +18.0 ps at SS, hold +6.4 ps at FF, IR 0.45%, clock slew 50.8 ps | engine 8 ECO, [record](runs/eco_routed.rst) |
| top setup and hold, signoff | 800 MHz, every mode | setup +46.3 ps at SS; hold met in func (+10.0 ps at FF) and in shift at SS and TT; shift at FF 1.9 ps short on 2 endpoints, open | top 11, [record](runs/saltpan_ltj_top11.rst) |
| top signal slew, signoff | 320 ps at SS, now with the partition's input pins limited too | met | top 11 |
| top clock slew, signoff | 60 ps at TT | 58.4 ps | top 11 |
| static IR drop, top | 2% | 1.30%, bumps as the sources on both rails | top 11 |
| top DRC, LVS, routing | clean | pass (sign-off samples 320 of 1,599 windows), pass, pass | top 11 |
| flat timing, routed levels | no violation | setup +46.3 ps at slow; hold +11.6 ps slow func, +6.5 ps fast func, +4.5 ps fast shift; slow shift 8.2 ps short on 3 AXI4-Lite inputs, a listed miss | top 11 and engine 8 ECO, [record](runs/saltpan_ltj_top11.rst) |
| tap spread, insertion, skew across levels | 20 ps, 600 ps (715 on `ctrl_clk`), 100 ps | 6.7 ps, 460.0 ps (475.0 ps), 63.6 ps on `clk` and 78.7 ps with `ctrl_clk` at SS | `make own-checks` |
| partition insertion and skew | 600 ps, 100 ps | 302.4 ps, 56.9 ps at SS | `make own-checks` |
| SLVT share, hold buffers | at most 35%, at most 10% of cell area | assembled top 12.2%, 6.5%; partition 13.2%, 7.4% | `make own-checks` |
| top size | 14,000 cells estimated, limit 28,000 | 29,824 after synthesis, 34,754 routed (corrected estimate 33,000; the `size` check allows 1.5 times the limit) | top 11 |
| mutants | 26 of 30, 14 of 20 in control | top 26 of 30 and 19 of 20; partition 26 of 30 and 17 of 20 | [record](runs/mutants.rst) |
| coverage | 90% of lines and branches | partition 99.1% and 97.5% | engine 8 |

## Status

The design is not signed off.

Closed:

- The partition signs off on its locked outline (engine 8 after its ECO,
  SIGNOFF PASS, recorded in `runs/signoff.csv`).
- The ECO stage of both levels works on the routed database: Vt flavours of
  the same size first, which need no routing. The partition's ECO no longer
  costs a second detailed route (one flop from LVT to RVT for its one hold
  endpoint on the margin), and the top's mended its slew pin the same way.
- The partition's timing views now limit the slew at every input pin
  (320 ps). Top 10 had 346 partition pins over it, up to 864.9 ps, which
  neither the flow nor sign-off judged; top 11 meets it.
- Top 11 meets setup in every mode and corner, signal and clock slew, IR
  drop, DRC, LVS and routing, and routes to 0 violations in 37 minutes.
- Every own script passes on the final layouts: clock tree, cell mix,
  floorplan with the keep-out read against routed wires, scan flush of both
  levels and the four-state check of the final netlists.

- Top 12 (the flow of commit cdaf8fb, 6 threads) meets the shift-mode hold
  that top 11 missed at FF, and flat timing passes in both modes at both
  corners on it. The shift SDC now asks the inputs for 15 ps more hold in
  the flow, since the estimate after the tree read them 15.1 ps longer than
  extraction ([record](runs/saltpan_ltj_top12.rst)). `signoff/pending` is
  empty.

Open:

- The release: `make signoff SIGNOFF_FLAGS=--release` runs on a clean
  clone of this flow; until its record lands, the table above gives top 11
  and engine 8, and the top has had only the slack, clocks, electrical and
  IR checks on top 12.
- Build time: the estimate on this machine is about 5 h 30 min, most of it
  the partition's detailed route (1 h 56 min on 8 threads), against the
  aim of well under five hours.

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
