Release 1.1, first run
======================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of this
repository at commit d5767fc, with ``build/`` a link to an empty folder and
the locked limits beside the clone, on this machine (15 cores, 47 GB). Other
work ran beside it on the same machine (helper flows, CI and mutant runs at
up to 8 threads), so its times are upper bounds. It is not a release: the
partition's sign-off failed first on the bench, which had not yet been
taught the new ``REVISION`` register, and we stopped it while the top's ECO
stage was still routing, after 4 h 2 min, to land the session's work.

Partition
---------

The partition was built from synthesis to its final GDS in 1 h 46 min
(release 1.0: 2 h 27 min), with spare cells and the clock-gate spread of
:doc:`ltj_engine_hotspot`. Its detailed route took 1 h 19 min (2 h 01 min)
and ended at iteration 8 with no violation. The ECO stage changed two cells
from LVT to RVT for hold at FF (3.8 to 8.0 ps and 4.4 to 16.4 ps) and routed
nothing.

The sign-off inside the run stopped with ``FAIL ltj_engine``: the bench's
``small`` run read 0x02C as an unmapped address, where the RTL now has
``REVISION``. We stopped that sign-off, added the ``REVISION`` read to the
bench (commit eda6923), brought the clone to commit 6ab3338, whose other
changes are documents, and ran ``make signoff-engine
SIGNOFF_FLAGS=--release`` again on the same final layout:

.. code-block:: text

    SIGNOFF PASS ltj_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 run
   * - setup at SS
     - +18.0 ps
     - +5.9 ps
   * - hold at FF
     - +6.4 ps
     - +6.8 ps
   * - IR drop
     - 0.45%
     - 0.56%
   * - clock slew at TT
     - 50.8 ps
     - 50.1 ps
   * - cells (placed, with 600 spares)
     - 48,973
     - 49,633
   * - utilization of the core
     - 53.1%
     - 53.4%
   * - wire, vias
     - 375,933 um, 570,100
     - 377,939 um, 575,192
   * - mutants, control mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20 (bench of commit 6ab3338)
   * - lines, branches
     - 99.1%, 97.5%
     - 99.1%, 97.5%

The worst setup path is an input port path, ``tw_data[82]`` into
``tw_data_q[82]``, with the 0.875 ns budget outside and two hold buffers
(HB4xp67) inside for the port hold margin, as in release 1.0. We have not
read the worst path between two registers of the partition. ``record``
passed, since every figure stays within 2% of the period.

``make own-checks-engine`` on this layout: insertion 304.8 ps and skew
56.9 ps at SS (47.8 ps at FF), SLVT 13.0% of cells, hold buffers 7.4% of
cell area, with the 60 spare flops' clock pins left out. The floorplan check
of the placed partition passed with 60 spare clusters (at least 47 called
for), every grid point on the rows with its cluster, and at most 14.72 um
from a row point to a cluster centre.

Top
---

The top's views, synthesis, placement, clock tree and global route took
21 minutes, and its detailed route 49 minutes (release 1.0: 35). Its ECO
stage then found five slew misses on the extracted parasitics that flavour
changes cannot mend:

.. code-block:: text

    eco before: setup WNS -7.9 ps, hold WNS slow 25.9 fast 2.7 ps, slew violators 5
    eco: slew at _41999_/A1, driver _41998_ ... worst pin of the net 441.4 ps (target 304.0)
    eco: slew at _41980_/A1, driver _41978_ ... worst pin of the net 273.4 ps (target 304.0)
    eco: slew at output550/A, driver place9820 ... worst pin of the net 329.0 ps (target 304.0)

``_41998_`` and ``_41978_`` are INVx1 cells at (187.5, 5.4) um, beside the
metal-revision tie pairs at the south end of the centre column, and each
drives one OA222 of the register read mux at about y = 117 um through some
111 um of wire. The main flow did not repair these two nets. ``place9820``
drives the west-edge port buffer ``output550`` over 125 um. The ECO stage
resized one inverter and added one buffer, which needs its routed pass. That
pass, an incremental detailed route over the whole die, stopped twice on a
pin without an access point (``DRT`` on the SE pin of a landing-queue flop,
then the SI pin of a staging flop), removed those nets' wires and started
again. Its third try stood at 1,551 violations after its first iteration.

On the top's placed layout the floorplan check passed (609 items) with 62
spare clusters (at least 46 called for), every grid point of the spine with
its cluster and at most 18.46 um from a spine row point to a cluster centre.
On its final layout before the ECO stage, ``check_metal_revision.py`` found
the eight tie pairs side by side, each bit on one tie, and read revision
0x00.

We stopped the run in the ECO's third try, to land the session's work, so
the top's sign-off, the own scripts on the top and the hand-off views did
not run.

Open after this run
-------------------

- The top's two revision read nets: the tie pairs are placed before global
  placement and fixed, so the logic that reads them is pulled between the
  ties and the read mux. Either the pairs go where their loads are, after
  global placement, or the main flow must buffer the nets.
- The ECO stage's routed pass has not yet finished a run at the top.
- The release run, the top's sign-off and every figure of the top for
  release 1.1.
