Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran once on a clean clone of this
repository, with ``build/`` a link to an empty folder, on this machine (15
cores, 47 GB). It started at commit cdaf8fb. During the partition's detailed
route the clone was brought to commit b6823eb, whose one change is the
removal of the top's pending row (``signoff/pending`` is read only by
sign-off, and no stage of the flow reads it), so every stage was built from
the files of both commits alike and both sign-off runs read b6823eb. It ended
with exit 0.

Verdict
-------

Both levels are signed off: ``SIGNOFF PASS`` with the release bars, which
fail any open item, and every own script passes on the final layouts.

.. code-block:: text

    PASS ltj_engine-build
    PASS ltj_engine
    PASS saltpan_ltj
    PASS own-checks
    PASS htree-report
    PASS scan-flush-engine
    PASS scan-flush-top
    PASS xstate-final
    PASS floorplan-final
    PASS flat-timing-slow
    PASS flat-timing-fast
    PASS handoff

    SIGNOFF PASS ltj_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS saltpan_ltj: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside
it to compare; ``signoff lock`` in the working checkout gives ``LOCK PASS``
(0 of 2 locked files missing or changed). The partition's ``levels`` has no
hardened block below it. The top's ``record`` compared the run with top 11's
figures in ``runs/signoff.csv`` and passed within its 2%. A ``signoff run
signoff/saltpan_ltj.toml --record -j 10`` on the release's top afterwards
(``SIGNOFF PASS saltpan_ltj: 28 passed``, record not applicable in a
recording run) wrote the release's figures there; the partition's recorded
figures are engine 8's, which the release repeated.

Time
----

4 h 42 min from start to end (09:27:34 to 14:09:48), with the thread counts
that ``flow/release.mk`` pins (partition 8, top 11, partition sign-off 4
beside the top):

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition, synthesis to its ECO (detailed route 1 h 56 min)
     - 2 h 27 min
   * - partition's views for the top, three corners
     - 7 min
   * - top, synthesis to its ECO (detailed route 35 min), beside the partition's sign-off (35 min)
     - 1 h 9 min
   * - top's sign-off (DRC 29 min of it)
     - 30 min
   * - own scripts, flat timing and ``make handoff``
     - 29 min

Issue of build time: under the five hours, not well under. The partition's
detailed route is 41% of the whole; about 40 minutes of it is one thread on
a cluster of 17 violations near (95, 120) um.

Layouts
-------

The partition repeated engine 8 exactly: the same router violations in every
iteration (18,658 to 0), 375,933 um of wire and 570,100 vias, and the same
sign-off figures. Its ECO made the same flavour change.

The top repeated top 12 (built from cdaf8fb on 6 threads): the same hold
repair after the tree (52 shift-mode endpoints, 66 buffers), the same router
violations by iteration (12,967, 1,303, 775, 20, 0), and the same ECO figures
before its 18 flavour changes. The router's result did not follow the thread
count here.

Figures
-------

From the release run's sign-off reports (``report.json`` of each level) and
its own scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - ltj_engine
     - saltpan_ltj
   * - setup, SS
     - +18.0 ps
     - +33.4 ps
   * - hold, FF (func and shift)
     - +6.4 ps
     - +10.0 ps
   * - clock slew, TT
     - 50.8 ps
     - 56.4 ps
   * - static IR drop
     - 0.45%
     - 1.33%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - cells placed, cell area
     - 48,973, 7,122.2 um2
     - 34,778, 5,463.7 um2
   * - wire length
     - 375,934 um
     - 564,018 um
   * - power (workload)
     - 55.2 mW
     - 256.4 mW
   * - mutants killed, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.1%, 97.5%
     - 99.2%, 97.8%

Own scripts on the final layouts:

.. code-block:: text

    partition clk insertion 302.4 ps, skew 56.9 ps at slow (limits 600, 100)
    tap arrival spread 7.1 ps at slow, 6.9 ps at fast (limit 20)
    clk insertion, both levels 459.3 ps, skew 64.5 ps at slow (limits 600, 100)
    ctrl_clk insertion 476.0 ps (limit 715); clk and ctrl_clk together 81.2 ps
    assembled top and 4 x ltj_engine: 230,670 cells, SLVT 12.2%, hold buffers 6.6% of cell area
    scan flush: ltj_engine 4 chains, 7,994 scan flops; saltpan_ltj 8 chains, 39,758 scan flops, every one shifted
    XSTATE PASS: every control output known for 64 cycles after both resets
    FLOORPLAN PASS ltj_engine final: 35 passed; saltpan_ltj final: 601 passed

Flat timing of both routed levels with extracted SPEF:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - worst setup
     - worst hold
   * - slow, func
     - +33.4 ps
     - +14.2 ps
   * - slow, shift
     - +4,600.1 ps (10 ns shift clock)
     - +14.8 ps
   * - fast, func
     - met
     - +6.5 ps
   * - fast, shift
     - met
     - +6.5 ps

The worst hold across the partition edge at fast is +12.2 ps out of a
partition (``u_engine2/res_data[2]`` into the merger) and +61.0 ps into one.

Hand-off
--------

``make handoff`` wrote and checked 23 views in ``build/handoff``: GDS of
both levels, the top's with the four partitions merged; LEF abstracts;
Liberty of both levels at SS, TT and FF; netlists with scan; SPEF per
corner; stand-alone SDC per mode, each read again on its netlist; the
H-tree script and its reports. ``handoff check: PASS, 23 views``.
