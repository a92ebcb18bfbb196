Own checks with spare cells
===========================

Spare cells go in after scan stitching, at both levels. Every spare
instance and net is named with the prefix ``spare_``, and a cluster of ten
cells is named ``spare_x<column>_y<row>_<kind>``, with the kinds ``inv0``,
``inv1``, ``nand2``, ``nor2``, ``oai22``, ``xor2``, ``buf``, ``hold``,
``flop`` and ``tie``. The flop is an ``SDFHx1_ASAP7_75t_L`` with every input
on the cluster's TIELO output, and outputs are open. The checks of release
1.0 read such a flop as a scan flop that is on no chain and on no clock, so
the floorplan check's chain count, the scan flush and the clock tree check
all failed on a layout with spares. The top's stitching stopped on it
(FLW-0931), and the partition's chained it behind a lockup latch.

Unconnected spares
------------------

A spare is unconnected while every signal pin is open, constant or on a net
of the prefix (its cluster's tie net). Stitching at both levels, the
floorplan check's chain count, the scan flush and the clock tree check leave
unconnected spares out and print how many they left out. Once an ECO puts a
spare's pins on design nets, it counts like any other cell, so a connected
spare flop must be on a chain and clocked.

Placement of the clusters
-------------------------

``scripts/check_floorplan.py`` judges the clusters of both levels, on the
placed and on the final layout. ``P`` is 20 um in the partition and 25 um
at the top.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - count
     - at least the region's row area over ``P`` squared, rounded up, since
       a square grid of pitch ``P`` gives one cluster to each ``P`` x ``P``
       square
   * - grid points
     - every point of the grid that lies on a row of the region has the
       cluster of its name
   * - completeness
     - one cell of each of the ten kinds, and no cell of the prefix outside
       the cluster naming
   * - placement
     - every cell placed, none in a macro's halo (``MACRO_ROWS_HALO_X`` and
       ``_Y`` of the level), in the keep-out or in a horizontal channel
   * - distance
     - the largest distance from a row point to the nearest cluster centre
       is at most ``P``

The region is the partition's core rows outside macros and their halos. At
the top it is the rows of the vertical spine, between the two partition
columns, outside macros, partitions, their halos and the keep-out. The
output names the region and its area. Row points lie on each row's centre
line, and a cluster's centre is the centre of its cells' bounding box. The
distance is computed exactly along each row from the lower envelope of the
distances to all centres, not sampled. The grid's origin is read from the
clusters themselves: it is the median over the clusters of each centre less
its column or row times ``P``. A removed cluster inside the grid leaves
every row point within ``P`` of a neighbour, so only the grid points find
it.

Runs on layouts with spares
---------------------------

The spare placement stage is not in the flow yet. We placed clusters by the
naming above into copies of the release 1.0 databases with a throwaway odb
script, on a grid anchored at the core (partition) or the spine (top), each
point moved to the nearest free row spot outside halos and the keep-out.
The clusters were not legalized against the design's cells. That gave 60
clusters in the partition and 62 at the top. The clock check ran at the
slow corner only, with sign-off's ``SS.spef`` of release 1.0.

.. list-table::
   :header-rows: 1

   * - check
     - layout
     - result
   * - floorplan
     - partition, placed and final
     - PASS, 60 clusters (at least 47 for 18,493 um2 of rows), 50 grid
       points on the rows, largest distance 15.03 um
   * - floorplan
     - top, placed and final
     - PASS, 62 clusters (at least 46 for 28,407 um2 of spine rows), 52 grid
       points on the rows, largest distance 17.62 um
   * - scan flush
     - partition, final
     - PASS, 4 chains, 7,994 scan flops, 60 spare flops left out (92 s)
   * - scan flush
     - top, final, with four copies of the partition
     - PASS, 8 chains, 39,758 scan flops, 302 spare flops left out (372 s)
   * - clock tree, slow
     - partition, final
     - PASS, 8,003 sinks, insertion 302.4 ps, skew 56.9 ps, 60 spare clock
       pins left out
   * - clock tree, slow
     - top and partition, final
     - PASS, tap spread 7.1 ps, insertion 459.3 ps, skew 64.5 ps (81.2 ps
       with ``ctrl_clk``)
   * - stitching
     - partition, ``3_2_place_iop.odb`` with spares
     - chains of 1,999, 1,999, 1,999 and 1,997 flops, no lockup latch
   * - stitching
     - top, ``3_2_place_iop.odb`` with spares
     - 8 chains, 945 core and 29 control flops in most

Every figure of the clock and scan runs equals release 1.0's. The scripts
of release 1.0 on the same layouts gave ``chains hold 7994 of 8054``
(floorplan), ``60 scan flops are on no chain`` (scan flush) and ``60 clock
pins reached by no clock`` (clock tree). Their stitching put the 60
partition spares on the chains behind 60 lockup latches, and at the top it
stopped with FLW-0931 on ``spare_x0_y3_flop``.

Bad cases on the same layouts:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - an ``SDFHx1_ASAP7_75t_L`` tied like a spare but named
       ``idle_reserve_flop``
     - floorplan ``chains hold 7994 of 7995``; scan flush ``1 scan flops are
       on no chain``; clock tree ``1 clock pins reached by no clock``
   * - cluster ``spare_x3_y4`` left out, ``nor2`` left out of another,
       one cluster in a bank's halo
     - floorplan FAIL: ``1 of 50 grid points`` without their cluster
       (``spare_x3_y4``), one cluster incomplete, one in a macro halo,
       largest distance 22.37 um
   * - cluster ``spare_x3_y4``, ``spare_x6_y9`` or ``spare_x2_y5`` left out
       alone
     - floorplan FAIL on the grid point each time; the largest distance
       fails only for ``spare_x6_y9`` at the corner (26.21 um), and is 19.98
       and 16.84 um for the others
   * - a spare flop put on chain 2 with its clock
     - every check passes and counts it (chain 2 of 2,000 flops, 8,004
       sinks)
   * - a spare flop with only its D input on a design net
     - floorplan ``chains hold 7994 of 7995``; clock tree FAIL on
       ``spare_x6_y9_flop/CLK``

A removed cluster is judged only by the floorplan check. The scan flush
and the clock tree check know no grid.

Self-tests
----------

``tests/cases/spares/make_cases.py`` writes the cases, and ``make
spare-cases`` runs it. The self-tests first check that the committed cases
are what the script writes. CI runs all of them (``make own-checks-selftest``
and ``make scan-flush-spares-selftest``, a few seconds each).

.. list-table::
   :header-rows: 1

   * - case
     - input
     - lines that must be printed
   * - ``floorplan_spare_misnamed``
     - a 60 um partition with nine complete clusters and a tied scan flop
       named ``idle_flop``
     - ``9 unconnected spare flip-flops left out``, ``FAIL chains hold 2 of
       3 flip-flops``, ``pass 9 spare clusters, at least 9``
   * - ``floorplan_spare_removed``
     - the same partition with one cluster removed, one without ``nor2``
       and one in the RAM's halo
     - ``FAIL 8 spare clusters, at least 9``, ``FAIL 1 of 8 grid points``
       (``spare_x2_y1``), ``FAIL largest distance 21.66 um`` and the
       incomplete and halo lines
   * - ``floorplan_spare_top``
     - a top of four stand-in partitions, one cluster in the keep-out and
       one in the east channel
     - ``FAIL 1 spare clusters in the keep-out``, ``FAIL 1 spare clusters
       in a horizontal channel``
   * - ``clock_spare_misnamed``
     - a small partition with a cluster, a connected spare flop and
       ``idle_flop``
     - ``1 unconnected spare clock pins left out``, ``FAIL partition: 1
       clock pins reached by no clock (first idle_flop/CLK)``
   * - ``spare_misnamed`` (scan flush)
     - one chain through a connected spare, a cluster and ``idle_flop``
     - ``4 scan flops with 1 connected spares, 1 unconnected spare flops
       left out``, ``FAULT 1 scan flops are on no chain, first
       ['idle_flop']``

Names of tie nets
-----------------

Our first scan flush with spares stopped in Verilator ("Instance has the
same name as variable"), because the throwaway script had named each tie
net after its tie cell (``spare_x0_y2_tie``). The top's final stage renames
such nets, and the partition's does not. The tie net must therefore have a
name of its own, such as ``spare_x0_y2_low``.

Not covered
-----------

- Neither level was placed again with the changed stitching. The stitching
  scripts ran only on copies of release 1.0's databases before global
  placement.
- ``make check-floorplan`` in CI fails on a partition without spares (0
  clusters) until the flow places them.
- The clock tree check with spares ran at the slow corner only.
- Flat timing in ``shift`` holds every scan flop's SE at 1, the spares'
  tied SE pins too. It was not run with spares.
