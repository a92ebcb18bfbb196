Partition detailed-route hotspot
================================

Release 1.0's detailed route of ``ltj_engine`` took 2 h 01 min on 8 threads.
After the fourth iteration the violations fell slowly, and about 40 minutes
went on one thread at a cluster of about 17 violations near (95, 120) um.

Cause
-----

The cluster sat on a pile of clock cells. The tree builder moves every clock
gate to the centre of the registers that it drives and puts the root buffer
of the gated tree beside it. The scheduler's 32 gates (the maximum and the
three bound registers of each of the eight contexts) drive registers that
are interleaved bit by bit, so the 32 gates and their 32 root buffers were
packed into 7 x 11 um, with 39 pins on clock nets of the double-spacing rule
in the densest 5.4 um window. We did not read which rule each marker
broke.

Fix
---

``flow/ltj_engine/clock_gates.tcl``, run in the clock tree stage before
timing repair, finds gates that lie closer than 2.7 um to each other and
spreads each such pile on a 2.7 um grid around its common centre, each gate
with its root buffer on the row above. Detailed placement then legalizes
them. The densest window of the old pile holds 14 clock cells instead of 32
and 14 pins on rule nets instead of 39. Setup at global route was +20.5 ps
against +20.0 ps in the run that showed the fix on release 1.0's placement.

.. image:: ltj_engine_hotspot_before.png
   :width: 45%
.. image:: ltj_engine_hotspot_after.png
   :width: 45%

The area around (95, 120) um after the clock tree, before (left) and after
(right) the spread: clock gates in green, clock buffers in cyan, M5 straps in
red, router markers as crosses.

Result
------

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
   * - detailed route
     - 2 h 01 min
     - 1 h 19 min

The first iterations are much the same, and the tail that ran on one thread
is gone. The partition's build took 1 h 46 min from synthesis to its final
GDS, against 2 h 27 min in release 1.0.
