ltj_engine: the detailed-route hotspot of release 1.0
=====================================================

Release 1.0's partition took 1 h 58 min in the detailed router on 8 threads.
After iteration 4 it had 45 violations. 17 of them survived iterations 5 and 6
(12.6 and 8.6 minutes) and went only in the stubborn-tile iteration 7
(16.6 minutes), so about 38 minutes went on one small cluster, most of it on
one thread:

.. code-block:: text

    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 17.
    Viol/Layer          M1     M2     M3     M4     V4
    CutSpcTbl            0      0      0      0      1
    EOL                  0      1      0      0      0
    Metal Spacing        2      3      4      1      0
    Short                0      1      1      0      0
    eolKeepOut           0      3      0      0      0
    [INFO DRT-0267] cpu time = 00:14:57, elapsed time = 00:12:37, ...

Where
-----

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``, the last
one on disk) puts 16 of the 17 markers in x = 94.7 to 99.8 um,
y = 118.3 to 120.9 um, and one beside the cursor stack. They are spacing,
short and end-of-line markers on M1 to M4 between the root nets of the
scheduler's gated clocks, the context select nets that they sit among and
the supply straps:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:clknet_0_u_sched\/g_context\[4\].maximum_clk net:u_sched/net5309
        bbox = (95.0580, 119.9470) - (95.0760, 119.9810) on Layer M3
    violation type: Short
        srcs: net:u_sched/net5358 net:u_sched/net5329
        bbox = (94.8600, 119.7880) - (94.8780, 119.8130) on Layer M3
    violation type: Metal Spacing
        srcs: net:clknet_0_u_sched\/g_context\[4\].g_bound\[0\].bound_clk net:VSS
        bbox = (99.6990, 118.2690) - (99.8100, 118.2960) on Layer M2

All 32 clock gates of the scheduler (the maximum register and the three
bound registers of each of the eight contexts) stood in x = 92.9 to 99.3 um,
y = 113.9 to 125.0 um, each with the root buffer of its tree (``BUFx12``)
beside it and with the main tree's leaf and delay buffers among them. The
picture shows the global-routed database of release 1.0 with the markers
after iteration 5 (white crosses), clock gates in green, clock buffers in
teal and the M5 strap pairs in red:

.. image:: ltj_engine_hotspot_before.png
   :width: 300

What sets the spot apart from the rest of the block, measured on release
1.0's global-routed database:

- The 5.4 um window x = 94.5 to 99.9, y = 116.1 to 121.5 um held 32 clock
  cells (15 gates), 91 pins on clock nets and 39 pins on nets with the
  tree's non-default rule, the most of any window of that size. Its cells
  covered 89% of it.
- Every clock net is routed on M4 and M5 only (the platform's
  ``MIN_CLK_ROUTING_LAYER``), so each of those pins needs a via stack to M4
  beside it. 63 of the 114 gates abutted other cells on both sides, and 66
  times a gate abutted another clock cell.
- The gate's ``CLK`` pin is an M2 shape with an M2 obstruction beside it,
  so every gate takes two M2 tracks over 0.4 um. Pin access itself was
  complete: the pin-access step found access points for every pin of the
  592 unique instances (``#stdCellPinNoAp = 0``).
- The strap pairs at x = 94.0 and 99.4 um, with via stacks from M2 to M5 at
  every rail, run through the pile. They are the same everywhere in the
  block.
- Global routing did not see it. Rerun on that database with the flow's
  settings, the 8 um tile around the markers reads 87.5% of its capacity,
  rank 111 of 494 tiles, and the block has no overflow.

Cause
-----

Placement did not make the pile. After detailed placement the 32 gates lay
over x = 85.5 to 97.2 um, y = 87.2 to 96.1 um. The tree builder of this
OpenROAD moves every clock gate to the centre of the bounding box of its
registers. The contexts' registers are interleaved bit by bit along the
scheduler (each bit of the eight contexts sits at the selection logic of
that bit), so every group spans 13 to 19 um by 46 to 62 um around the same
centre, and the root buffer of each gated tree goes to that centre too. The
maximum gate of context 4 moved from (89.6, 92.3) to (94.8, 119.6) um in
the tree stage, whose legalization moved no cell more than 8 um.

A scratch run of the tree stage on release 1.0's placement showed it
directly: with the gates free all 114 moved, and with their placement held
(``FIRM``) none did.

.. code-block:: text

    cts_test: mode none, 114 gates, 114 moved
    cts_test: u_sched/g_context\[4\].u_maximum_gate.u_icg 89586 92340 -> 94786 119609
    cts_test: mode FIRM, 114 gates, 0 moved

Also tried, on scratch copies of release 1.0's databases:

- Padding of 4 or 8 sites on the gates, and of 2 sites on the tree's
  buffers, in the legalization after the tree. The legalizer found room
  next to the pile, and the window kept 29 to 32 clock cells.
- Holding the gates where placement put them. The gates stayed, but the
  32 root buffers still met at the common centre (15 clock cells in the
  window), and every gate then drove a 27 um root net on M4 and M5 to it.
- Spreading the trees' 464 branch buffers as well, on grid columns 1.35 um
  from the strap pairs. It took the densest window down to 16 clock cells,
  but the piece route below ended with eight scattered violations, seven
  of them at the straps, and a stubborn iteration of 33.6 minutes, so we did not keep it.

Fix
---

``flow/ltj_engine/clock_gates.tcl``, sourced by ``cts_post.tcl`` before the
timing repair, groups the clock gates that lie closer than 2.7 um
(``ENGINE_GATE_PITCH``) to each other and moves each group onto the slots
of a 2.7 um grid nearest its centre, in the gates' own order, with each
gate's root buffer on the row above. Detailed placement then legalizes.
All 114 gates were in groups (32 in the scheduler, 16 in the work queue,
eight groups of 8 in the lanes and 2 in the result builder):

.. code-block:: text

    clock gates: 114 gates, largest pile 32, 114 spread on a 2.70 um grid, moved up to 14.1 um

.. image:: ltj_engine_hotspot_after.png
   :width: 300

Run
---

``make engine-grt ENGINE_CORES=4`` in a build folder seeded with release
1.0's results, at commit 90f9bdc: synthesis, floorplan and placement were
unchanged, and the clock tree and global route ran again. Figures are the
flow's own reports at the slow corner unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - window 94.5 to 99.9 x 116.1 to 121.5 um: cell cover
     - 89%
     - 73%
   * - same window: clock cells, of them gates
     - 32, 15
     - 14, 4
   * - same window: pins on clock nets, on non-default-rule nets
     - 91, 39
     - 55, 14
   * - densest 5.4 um window of the block, clock cells
     - 32 (the pile)
     - 21 (branch buffers at x = 92 to 97, y = 132 to 138 um, 21 in release 1.0 too)
   * - gates abutted on both sides, gates abutting a clock cell
     - 63, 66
     - 19, 3
   * - 8 um tile around the markers, global-route use (rank of 494)
     - 87.5% (111)
     - 87.0% (115)
   * - pin-access step, unique instances, pins without access
     - 592, 0
     - 592, 0
   * - global route overflow, wire length
     - 0, 464,432 um
     - 0, 462,448 um
   * - clock tree stage: setup, hold at FF
     - +8.6 ps, +8.0 ps
     - +8.6 ps, +8.0 ps
   * - global route stage: setup, hold at SS, hold at FF
     - +20.0, +19.2, +10.0 ps
     - +20.5, +23.8, +10.0 ps
   * - register insertion at SS after global route: mean, spread
     - 275.3 ps, 43.8 ps
     - 277.1 ps, 41.8 ps
   * - cell area after global route
     - 7,121.0 um2
     - 7,120.4 um2

Detailed route of a piece
-------------------------

A detailed route of the whole partition on 4 threads was started on a
scratch copy of this run's global route. It was stopped during iteration 1
(iteration 0: 19,199 violations in 25.9 minutes, release 1.0 18,658) to
leave memory for the release 1.1 run's router, which held 20 GB, and it was
not started again. A second attempt, with only the
nets whose guides touch the area, was stopped by our own memory watch in
iteration 2.

We therefore routed a piece. Each global-routed database was cut to
x = 78.03 to 115.99 um, y = 100.17 to 140.13 um: the cells inside, every net
with two pins or more inside, the grid clipped to the piece. The piece was
then routed globally with the flow's layer settings and in detail on 4
threads with the router's defaults. Boundary nets are lost, so the counts
are those of the piece only. Violations after each iteration, with those in
the pile's zone (x = 92 to 101 um, y = 113 to 126 um) in brackets:

.. list-table::
   :header-rows: 1

   * - iteration
     - release 1.0's placement
     - this run
   * - 0
     - 2,877
     - 2,742
   * - 1
     - 746 (141)
     - 725 (140)
   * - 2
     - 703 (194)
     - 577 (150)
   * - 3
     - 97 (42)
     - 87 (17)
   * - 4
     - 23 (21)
     - 5 (1)
   * - 5
     - 2 (2)
     - 4 (0)
   * - 6
     - 2 (2)
     - 4 (0)
   * - 7, stubborn tiles
     - 0, 15.8 min
     - 0, 12.2 min
   * - iterations 4 to 7
     - 28.8 min
     - 21.9 min
   * - detailed route in all
     - 57.7 min
     - 49.7 min

The piece of release 1.0 reproduces the hotspot: from iteration 4 on,
every violation but two lies in the pile. With the gates spread the pile
clears by iteration 5. The piece's last four violations lie at a pile of
branch buffers of the scheduler's trees (x = 94.5, y = 109 um) and beside
the VSS strap at x = 99.5 um, and still take a stubborn iteration.

Not checked
-----------

- The whole partition was routed with the fix only in the release 1.1 run,
  with spare cells in it too (below).
- Timing is the flow's own at global route. Extraction and sign-off have not
  run on this placement.
- The branch buffers of the gated trees still pile at the centres of the
  trees' quarters (21 clock cells in a window, as in release 1.0), and the
  strap via stacks at every rail were in the last violations of all three
  piece routes.

Whole partition in the release 1.1 run
--------------------------------------

The release 1.1 run routed the partition, spares included, on the same 8
threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - release 1.0
     - release 1.1
   * - 0
     - 18,658
     - 18,975
   * - 1
     - 3,437
     - 3,363
   * - 2
     - 2,612
     - 2,400
   * - 3
     - 146
     - 172
   * - 4
     - 45
     - 24
   * - last
     - 0 after a long tail of stubborn-tile iterations
     - 0 at iteration 8
   * - detailed route step of the flow
     - 2 h 01 min
     - 1 h 19 min

The first iterations are much the same, and the tail that ran on one thread
is gone. The partition's build took 1 h 46 min from synthesis to its final
GDS, against 2 h 27 min in release 1.0.
