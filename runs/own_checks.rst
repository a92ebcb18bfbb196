Own checks of the clock tree and the cell mix
=============================================

Two scripts cover the targets that sign-off does not measure. Both print a
table of figures and end with a PASS or FAIL line, and both exit nonzero on
a miss or on anything they cannot read.

- ``scripts/check_clock_tree.py`` runs ``scripts/clock_arrivals.tcl`` in
  OpenROAD, one corner a session, with that corner's libraries only, the
  functional SDC (``scan_en`` and ``test_mode`` at 0) and propagated clocks.
  A figure is the late arrival of the rising source edge at each register,
  latch and SRAM clock pin, with the SDC's derates, counted from the ``clk``
  port and its modelled driver. Clock gates are part of the tree, not sinks.
  At the top, each partition register arrives at its tap's time plus its
  delay from the partition's ``clk`` pin. That delay is measured on the
  partition's own database, driven with the mean slew that the taps deliver.
  Paths between ``clk`` and ``ctrl_clk`` are single-cycle, so the leaves of
  both clocks are also judged as one set. The clock pin of an unconnected
  spare (named ``spare_``, every pin open or on a net of the prefix) is no
  sink and is counted apart. A spare flop that an ECO has connected is a
  register and must be clocked.
- ``scripts/check_cell_mix.py`` counts logic cells (no fillers, decaps, taps
  or macros). A hold buffer is a cell whose name begins with ``hold``, as
  ``repair_timing`` names them. At the top, the assembled design (top and
  four partitions) is judged.

Utilization and aspect stay with ``scripts/check_floorplan.py``.

Commands
--------

- ``make own-checks-engine`` on ``build/ltj_engine/final.odb``.
- ``make own-checks-top`` on ``build/saltpan_ltj/results/6_final.odb``, with
  the partition's final database and views.
- ``make own-checks-selftest`` runs every check on the bad cases in
  ``tests/cases/own_checks`` and passes only if each fails with its named
  misses.

A level's SPEF from sign-off is read when
``OWN_ENGINE_SIGNOFF``/``OWN_TOP_SIGNOFF`` point at a run that has one
(``parasitics/SS.spef`` and ``FF.spef``). Otherwise parasitics are estimated
from placement with the platform's wire values, and the output says so.

Partition
---------

Figures in ps, late arrivals over 8,003 sinks (7,994 registers and 9 SRAM
clock pins), measured from the partition's own ``clk`` port.

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - corner
     - insertion min, max
     - skew
     - SRAM pins max
   * - ``cts.odb``
     - estimated
     - slow
     - 252.2, 337.4
     - 85.1
     - 337.4
   * - ``cts.odb``
     - estimated
     - fast
     - 155.8, 237.2
     - 81.4
     - 237.2
   * - ``5_1_grt.odb``
     - estimated
     - slow / fast
     - same as ``cts.odb``
     -
     -
   * - ``final.odb``
     - extracted (sign-off's SS and FF SPEF)
     - slow
     - 230.8, 292.7
     - 61.8
     - 292.0
   * - ``final.odb``
     - extracted
     - fast
     - 137.9, 191.4
     - 53.5
     - 191.4

The SRAM clock pins arrive last and set the skew. Reading the SPEF gives 46
warnings (STA-1650) for the scan port buffer nets, whose escaped names
differ between SPEF and database. No clock net is among them.

.. list-table:: Cell mix
   :header-rows: 1

   * - database
     - cells
     - SLVT
     - cell area (um2)
     - hold buffers
     - hold area
   * - ``cts.odb``
     - 51,119
     - 12.6%
     - 7,118.9
     - 7,288 (``BUFx2_ASAP7_75t_R``)
     - 7.5%
   * - ``5_1_grt.odb``, ``final.odb``
     - 51,520
     - 12.5%
     - 7,161.3
     - 7,594
     - 7.7%

Top
---

The placed top has no tree yet. We ran the draft ``flow/saltpan_ltj/htree.tcl``
on a copy of ``build/saltpan_ltj/placed.odb`` in a scratch session, with the
partition views from the placed partition. The draft stops with CTS-0056
because ``-clk_nets`` gets a Tcl list, in which the names with escaped
brackets are braced. Joining the list into one string let it run. The
composed check then gave, with the partition's ``cts.odb``:

.. list-table::
   :header-rows: 1

   * - item (ps)
     - slow
     - fast
     - limit
   * - tap arrivals
     - 2,328 to 2,415
     - 2,333 to 2,432
     -
   * - tap spread
     - 86.7
     - 99.4
     - 20
   * - slew at the taps
     - 6,070 to 6,330
     - 6,390 to 6,690
     -
   * - top's own ``clk`` sinks
     - 506 to 774
     - 337 to 498
     -
   * - ``clk`` insertion, both levels
     - 2,991
     - 2,772
     - 600
   * - ``ctrl_clk`` insertion
     - 691
     - 457
     - 715
   * - ``ctrl_clk`` skew
     - 14.1
     - 11.8
     - 100

The draft tree reports the same tap arrivals (FLW-0951, midway between early
and late). These figures do not judge the tree. The partition views
written from the placed partition give its ``clk`` pin the whole unbuilt
clock net (1,966 fF), so each tap drives 2 pF. The views of the routed
partition will carry one buffer's input instead. The two west taps
(``u_engine0``, ``u_engine3``) arrive about 85 ps after the east ones. The
cause was not traced, and the spread must be measured again once the views
are right.

The top's cell mix on ``placed.odb`` with four copies of the partition's
``5_1_grt.odb``: 237,219 cells, 11.2% SLVT, hold buffers 6.6% of cell area
(none at the top yet).

Not checked
-----------

- The top on a routed database and the sign-off SPEF of the top. The checks
  were run only on the draft tree above.
- Whether every clock net is annotated when a SPEF is read. The scripts
  count on sign-off's ``parasitics`` check for that.
- Every sink is measured at the source's rising edge, the lockup latches
  (``DLLx1``), which open on the low phase, included.

Routed levels (top 9, partition after its ECO)
----------------------------------------------

``make own-checks OWN_TOP_SIGNOFF=build/signoff/saltpan_ltj.r2
OWN_ENGINE_SIGNOFF=build/signoff/ltj_engine`` read the sign-off SPEF of both
levels, one corner a session::

    partition clk insertion (own tree)   slow 306.5 ps, fast 196.2 ps (limit 600)    pass
    partition clk skew (own tree)        slow 74.7 ps, fast 56.0 ps (limit 100)     pass
    tap arrival spread                   slow 12.9 ps, fast 11.6 ps (limit 20)      pass
    clk insertion, both levels           slow 525.1 ps, fast 346.7 ps (limit 600)   pass
    clk skew, both levels                slow 139.7 ps, fast 92.1 ps (limit 100)    FAIL at slow
    ctrl_clk insertion                   slow 450.4 ps, fast 295.3 ps (limit 715)   pass
    cell mix, assembled top              SLVT 11.5% of cells, hold buffers 7.5% of cell area   pass
    cell mix, one partition              SLVT 12.5%, hold buffers 7.9%

The skew miss stands in ``signoff/pending`` as ``clock_skew``. The latest
leaves at slow are the merger's landing-entry gate trees; the earliest are
the partition's.

Engine 8 and top 10
-------------------

``make own-checks OWN_TOP_SIGNOFF=build/signoff/saltpan_ltj
OWN_ENGINE_SIGNOFF=build/signoff/ltj_engine`` on the final databases with
sign-off's SPEF of each level, one corner a session. Late arrivals with the
SDC's derates, in ps:

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - top 9 and engine 7 ECO, SS
     - SS
     - FF
   * - partition insertion (own tree)
     - 600
     - 306.5
     - 302.4
     - 195.5
   * - partition skew (own tree)
     - 100
     - 74.7
     - 56.9
     - 48.3
   * - tap arrival spread
     - 20
     - 12.9
     - 11.1
     - 10.0
   * - ``clk`` insertion, both levels
     - 600
     - 525.1
     - 458.6
     - 323.4
   * - ``clk`` skew, both levels
     - 100
     - 139.7
     - 67.9
     - 67.2
   * - ``ctrl_clk`` insertion
     - 715
     - 450.4
     - 476.7
     - 292.5
   * - ``clk`` and ``ctrl_clk`` together
     - 100
     -
     - 86.0
     - 67.2

The skew across both levels that the README gives is this script's, at SS.
``make top-htree-report`` measures the partition through its view (the
clock tree paths of its ``clk`` pin) and reads 97.7 ps at SS for top 10; the
own check reads every register of both levels. The ``clock_skew`` row is
gone from ``signoff/pending``.

Cell mix of the assembled top (top 10 and four copies of engine 8): 229,995
cells, SLVT 12.3%, hold buffers 6.6% of cell area; one partition 13.2% and
7.4%. The partition's hold buffers are now mostly HB delay cells.

``make check-floorplan-final`` passed on engine 8 (35 items, utilization
52.7% of the core against 52% to 54%) and on top 10.
