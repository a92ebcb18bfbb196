# Saltpan-LTJ

Saltpan-LTJ is the leapfrog triejoin unit of a graph-query accelerator. It
joins up to four relations stored as sorted tries and streams out the result
tuples. It is built in ASAP7 at 800 MHz as four copies of one hardened
join-engine partition (`ltj_engine`) around a shared top (`saltpan_ltj`),
with 40 SRAM macros. This repository is its implementation: RTL, testbench,
reference model, constraints by mode, the OpenROAD flow with our own
floorplan, power-grid and scan scripts, and the run records. Release 1.1
made the block ready for a fix in metal alone: spare cells in both levels,
a metal revision number in the `REVISION` register, and a metal-only ECO
flow with its drill. Release 1.2 repairs two RTL faults (a ring unit that
joins a bank set as the set goes idle, and a job's outcome lost to a core
reset in the cycles after its end) and holds the H-tree to M6 and M7.

<img src="runs/saltpan_ltj_route.png" width="300"> <img src="runs/ltj_engine_route.png" width="150">

The routed top (left, with the thermal-sensor keep-out in red) and the
routed partition (right), from release 1.2's first pass (the top's before
its ECO stage, which changed flavours only); the final top differs in its
H-tree's rule and one more leaf split.

## Targets and results

Figures come from release 1.2's run ([record](runs/release12.rst)): `make
signoff SIGNOFF_FLAGS=--release` in a clone that first built both levels
from a clean checkout and was brought forward to each fix, with the locked
limits beside it; each stage ran again only where its inputs changed. The
last pass ran at commit 71d8642: the partition's layout is that of its ECO
stage at e516039 (stages before it at 0f356d8), and the top was routed
again from global route at 71d8642. SS is 0.63 V and 100 C, FF 0.77 V and
0 C.

| target | specification | measured | run |
|---|---|---|---|
| throughput, triangle listing | at least 150 probes per kcycle and context | 166.3, on 36 tiles of a graph of 36 communities of 28 vertices, `SPLIT` 2, memory answering each burst after 40 cycles, stream always ready | release 1.2, bench `+test=workload` |
| partition size | 26,000 cells estimated, limit 52,000 | 44,683 after synthesis, 50,986 placed with 600 spare cells (8 contexts) | release 1.2 |
| partition outline | 27,289 to 28,324 um2, 53% and 1.4:1 | 141.264 x 197.10 um (27,843 um2), 54.1% of the core in sign-off's count | release 1.2, [derivation](runs/ltj_engine_route8.rst) |
| partition sign-off | SIGNOFF PASS | PASS with the release bars, 29 checks: setup +10.0 ps at SS, hold +6.3 ps at FF, IR 0.59%, clock slew 50.7 ps | release 1.2 |
| top sign-off | SIGNOFF PASS | PASS with the release bars, 30 checks | release 1.2 |
| top setup and hold, signoff | 800 MHz, every mode | setup +8.8 ps at SS; hold +10.0 ps at FF in func, +5.6 ps in shift | release 1.2 |
| top signal slew, signoff | 320 ps at SS, with the partition's input pins limited too | met, worst 316.2 ps | release 1.2 |
| top clock slew, signoff | 60 ps at TT | 49.8 ps | release 1.2 |
| static IR drop, top | 2% | 1.34%, bumps as the sources on both rails | release 1.2 |
| top DRC, LVS, routing | clean | pass (the deck ran on 320 of 1,599 windows), pass, pass | release 1.2 |
| flat timing, routed levels | no violation | setup +8.8 ps at slow; hold +18.9 ps at slow and +6.3 ps at fast in func, +5.0 and +6.3 ps in shift | release 1.2, `make flat-timing` |
| tap spread across levels | 20 ps | 2.9 ps at SS, 2.3 ps at FF (release 1.1: 28.1 ps) | release 1.2, `make own-checks` |
| insertion and skew across levels | 600 ps (715 on `ctrl_clk`), 100 ps | 468.6 ps (470.9 ps), 80.7 ps on `clk` at SS; skew 71.2 ps at FF | release 1.2, `make own-checks` |
| partition insertion and skew | 600 ps, 100 ps | 315.9 ps, 78.0 ps at SS | release 1.2, `make own-checks` |
| SLVT share, hold buffers | at most 35%, at most 10% of cell area | assembled top 12.3%, 6.4%; partition 13.4%, 7.1% | release 1.2, `make own-checks` |
| top size | 14,000 cells estimated, limit 28,000 | 29,813 after synthesis, 35,589 placed with 620 spare cells (corrected estimate 33,000; the `size` check allows 1.5 times the limit) | release 1.2 |
| mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 20 of 20; partition 27 of 30 and 17 of 20 | release 1.2 |
| coverage | 90% of lines and branches | partition 99.1% and 97.5%, top 99.2% and 97.9% | release 1.2 |
| build time | under 4 h for `make signoff` | not measured on release 1.2, whose run was taken again stage by stage; release 1.1's first pass from a clean clone took 3 h 41 min (partition 1 h 48 min, top 1 h 08 min, sign-off and own scripts 45 min) on this machine (15 cores, 47 GB) shared with other work | release 1.1 |

## Status

Release 1.2 is signed off at both levels: `SIGNOFF PASS` with the release
bars for the partition (29 checks) and the top (30 checks), and every own
script passed on the final layouts (`build/signoff/summary.txt` of the
last pass: 13 steps, all PASS).

- `ltj_workq` counts a unit that joins a bank set in the cycle in which
  the set goes idle, and every unplaced unit joins a set that holds or
  loads its tile. The partition's own bench has `ring_race` (a ring unit at
  each cycle offset around its tile's load and the end of its last unit)
  and `ring_random` (units at random spacings while both sets reload, with
  bad loads), which fail on release 1.1's RTL.
- `ltj_dispatch` keeps an undelivered `done`, `aborted` or `bad_tile`
  through a core reset. The top's bench has `reset_end` (a core reset of 8
  cycles swept across the end of a clean, a bad-tile and an aborted job at
  both divider phases), which fails on release 1.1's RTL. `REVISION` gives
  RTL revision 0x12.
- The partition's ECO stage has a setup pass by flavour. It mended the
  first pass's miss (-8.5 ps on `tw_data[153]`) with eight hold buffers
  from RVT to LVT.
- The H-tree's nine nets from the root to the taps carry a non-default
  rule of double spacing on M6 and M7, and global route stops if one of
  them leaves those layers. Tap spread on sign-off's parasitics is 2.9 ps at
  SS (release 1.1: 28.1 ps).
- The top's clock leaves are split by reach as well as by estimated slew,
  and the top's ECO stage buffers clock pins over 60 ps at SS.
- The specification and the interface note close 13 gaps (lane
  substitution, empty masks, unlisted bits, reset outcomes, probe
  intervals, the throughput run's conditions and others).
- After release 1.2, the top's bench gained the case `fourway` in its
  `fourlevel` run, the first with levels of four and three cursors
  ([bench record](runs/bench.rst), section Levels of three and four
  cursors). The RTL did not change, and the figures above come from the
  release's bench.

Open:

- The ECO drill's patches (`eco/`) and configurations were run at commit
  e07a911 on release 1.1's databases ([record](runs/eco_drill.rst)); they
  stay in the tree, outside `make signoff` and CI, and have not run on
  release 1.2. Its own checks (`make eco-own-checks`) never ran.
- The build time of `make signoff` from a clean checkout was not measured
  on release 1.2.
- Margins that remain small: the top's worst signal slew is 316.2 ps at SS
  against 320, and the top's setup slack is +8.8 ps at SS.

Earlier releases: release 1.0 ([record](runs/release.rst)) and release
1.1 ([record](runs/release11_run2.rst)) were signed off at both levels;
release 1.1 missed the tap spread (28.1 ps at SS), which release 1.2
mends.

RTL is frozen (the specification, section RTL freeze). Three changes have
been made since the freeze. The AXI4-Lite read address is registered, for
the setup miss that sign-off of top 9 reported. Release 1.1 adds the
read-only `REVISION` register, whose metal revision comes from eight kept
tie pairs, so that a later change of metal alone can be told apart.
Release 1.2 repairs the work queue and the dispatcher's events, as above.

CI runs the bench of both levels and the partition's own bench, the
mutation check, the self-tests of our own checks and of the ECO patch, the
counter test, the partition's flow through placement, the floorplan check
and the early sign-off of both levels.

## Using it

The project needs the `signoff` command (the sign-off tool of this
workplace), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3.11. `build/` is where
everything is built; it may be a link to a larger disk.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing; `.ci/run` calls it |
| `make bench` | design and bench checks of both levels with `signoff` |
| `make engine-bench` | the partition's own bench on its ports (`tb/engine`), through sign-off's coverage check |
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
| `make top-power-sources` | writes the bump points into `signoff/saltpan_ltj.common.toml` from the floorplan |
| `make top-htree-report` | tap arrivals and skew across both levels, one corner a session |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, then our own scripts; `make signoff SIGNOFF_FLAGS=--release` is the release |
| `make handoff` | writes and checks the views for chip integration in `build/handoff` (`make handoff-selftest` shows the check fail) |
| `make own-checks-engine` | clock insertion, skew, SLVT share and hold-buffer area of the routed partition |
| `make own-checks-selftest` | shows that each own check fails on a bad case |
| `make scan-flush-engine`, `make scan-flush-top` | shifts a pattern through every scan chain in Verilator |
| `make flat-timing FLAT_CORNER=slow` | flat timing of the top with four partitions in sta (also `fast`) |
| `make eco-drill` | the metal-only ECO drill on the released databases, in `build/eco/drill`, with sign-off of both levels, the tap report and flat timing; never released |
| `make eco-selftest` | the ECO patch on a small case of a kept tie pair, and a change of the ties that it must refuse |
| `make scan-flush-selftest`, `make flat-timing-selftest` | shows that these two fail on bad cases |
| `make scan-flush-spares-selftest` | the scan flush on a small case with spare cells, which must fail on a tied flop outside the prefix |
| `make spare-cases` | regenerates the spare-cell cases in `tests/cases/spares/` from their script |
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
- `doc/eco.rst`: the metal-only ECO on spare cells, and its drill.
- `runs/`: the run table and a record of each run that decided something.
