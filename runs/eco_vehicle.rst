Metal-only ECO on a test vehicle
================================

The ECO stage (``flow/common/eco_spares.tcl``, ``make eco-drill``) was
developed before the spare cells of release 1.1 were in a database. Its
vehicle was release 1.0's final layout of each level with spare clusters put
in place of fill and decap cells, by a scratch script that is not part of
the repository:

- Partition: 14 clusters at the 20 um grid points between x = 85 and 141 um
  and y = 85 and 175 um, around the tile port and the output registers.
- Top: 11 clusters at the 25 um grid points of the spine's centre column
  from y = 20 to 140 um, beside the control registers.

Each cell went onto legal sites near its point where no M2 wire or V1 via
crossed it, nothing else moved, and the gaps were filled again. The tie nets
were routed by the stage's own route with every other net held, and came
out clean at both levels.

Neither vehicle has the metal-revision tie pairs of 1.1, so the top's drill
patch, which moves one of them, was not run on a layout. The tie move was
run on the small case of ``make eco-selftest`` instead. The top took a
scratch patch in its place: ``IRQ_ENABLE`` resets to 1, which changes the
input of one register of ``u_csr`` on ``ctrl_clk``.

Partition
---------

The drill's patch (``eco/ltj_engine_drill.patch``) was resynthesized with
the partition's settings in 67 s. The netlist has 223 cells more than the
release's, from synthesis alone, and the patch found the two registers that
the change touches and nothing else:

::

   eco patch: 7994 registers matched, 1 new, 0 only in the database
   eco patch: new register: drop_hold$_SDFF_PN0_
   eco patch: 91 registers with equal values compared by SAT, 0 of them changed
   eco patch: changed: st_drop$_SDFF_PN0_/D
   eco patch: 3 cuts on nets found by their values, 3 proved by SAT
   eco patch: cone of 1 gates from the new netlist, 4 inputs, mapped to 1 INVx1_ASAP7_75t_R, 2 NAND2x1_ASAP7_75t_R

The new register takes its input from the net that fed ``st_drop``'s
register before. Two registers of ``cfg_program`` that synthesis kept this
time drive nothing and were left out, as the flow leaves them out. The flop
and four gates came from two clusters, 1.2 to 20.9 um from the places that
their pins pulled them to. The flop was clocked from the nearest leaf of
``clk``, 4.0 um away, and joined the scan chain ahead of the nearest chained
flop through its cluster's hold buffer. Thirteen nets gained or lost a pin
and were routed again in a region of 39 by 73 um.

The first try's route was clean in the scratch session, but the checker on
the spliced database found one corner spacing of 18 nm on M3 between the
reset copy ``_1778_`` and a held net. The second try, with that spot kept
free, was clean. Sign-off with ``signoff/ltj_engine_eco.toml`` on that
result (``--only`` the checks below, ``-D start=`` the vehicle):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - PASS, 11 of 11 (base layers, pins, outline; V5 to M9 held)
   * - ``equiv``
     - PASS against the resynthesized netlist, 133 s
   * - ``structure``, ``placement``, ``grid``, ``electrical``, ``clocks``
     - PASS
   * - ``slack``
     - PASS: setup +19.6 ps at SS, hold +6.4 ps at FF (release: +18.0, +6.4)
   * - ``routing``
     - FAIL, 3 corner spacings on M3, all between the vehicle's own tie nets and held nets; none touches a net of the ECO

The three markers come from the vehicle's tie nets, which were routed by
the same scratch route before the checker was added, and so show the same
blind spot. The run before this one, on a vehicle whose spares lay under
existing wires, had 62 markers, 7 of them at the ECO's nets, and its
sign-off gave setup +17.4 ps and hold +6.5 ps. The cut and spare choice of
this result came from ``PIN_COST`` at 1 um; at 5 um the patch may choose
other nets.

Top
---

The scratch patch was resynthesized in 33 s on the partition's new views.
Its cone was two gates, mapped to an inverter, two NAND2 and a NOR2 from two
clusters 1.9 to 22.4 um from their places.

The first version chose a long net of ``ctrl_ready`` with wires on M6 and
M7 for one input. Routed again on M2 to M5, it lost 103 ps of setup on six
endpoints, and ``frozen`` found its M6 and M7 wires gone. With a cost of
distance, half-perimeter and 1 um a pin, the choice became a copy with 42
loads, whose route left two violations that two tries did not clear. At
5 um a pin the choice is a copy with one load, and the second try was
clean after the checker had found one corner spacing in the first.
Sign-off with ``signoff/saltpan_ltj_eco.toml`` (``--only``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``frozen``
     - PASS, 11 of 11: base layers, pins, outline, and V5 to M9 held, so the H-tree on M6 and M7 is as released
   * - ``equiv``
     - PASS against the resynthesized netlist, 560 s
   * - ``structure``, ``placement``, ``electrical``, ``parasitics``
     - PASS
   * - ``slack``
     - FAIL: setup -94.9 ps at SS on the changed register itself, hold +10.0 ps
   * - ``routing``
     - FAIL, 5 markers, all between held nets and two of the vehicle's spare flops; none touches a net of the ECO

The setup miss is the scratch change's own path. Its cut is the output of a
NAND2 in ``ctrl_ready``'s enable logic with a 258 ps slew, and the four
spares add 290 ps on a path from ``clk`` into ``ctrl_clk``. The stage picks
cuts and spares by distance and pin count, not by slack, so a change on a
tight path needs its cut or its spares chosen by hand.

The tap report on the ECO's top, with the partition's new views, gave a
tap spread of 6.6 ps at SS and 6.3 ps at FF, and each tap within 0.2 ps of
the release's.

Own checks and flat timing
--------------------------

``make eco-own-checks`` on the ECO's files and sign-off parasitics:

- tap arrival spread 7.1 ps at SS and 6.9 ps at FF (limit 20), clk
  insertion 459.5 ps and skew 64.5 ps across both levels, ``ctrl_clk``
  476.2 ps and 81.2 ps with ``clk``, all as in the release;
- SLVT 13.1% and hold buffers 7.4% in the partition;
- FAIL on 13 spare flops of the partition and 11 of the top "reached by no
  clock". These are the vehicle's unconnected spares, which this branch's
  clock check still counts; the spare flop that the ECO connected is
  clocked.

``make eco-flat-timing``, with both levels' ECO netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
     - result
   * - slow, func
     - -94.9 ps (the scratch change's register)
     - +15.5 ps
     - FAIL
   * - slow, shift
     - +4,600.1 ps
     - +14.7 ps
     - PASS
   * - fast, func
     - +316.6 ps
     - +6.5 ps
     - PASS
   * - fast, shift
     - +4,738.2 ps
     - +6.5 ps
     - PASS

``make scan-flush-engine`` on the ECO's partition shifted all four chains
at their measured lengths, 1,999, 1,999, 2,000 and 1,997 flops (7,995, the
release's 7,994 and the connected spare flop), and failed only on the 13
unconnected spare flops, which this branch's scan flush still counts as on
no chain.

Not run on the vehicles
-----------------------

- ``make eco-drill`` as one target, and whole sign-off runs of either ECO
  configuration: bench, coverage, mutants, gate simulation, DRC, LVS, power
  and IR, and the checks that need them (``levels`` at the top, ``record``).
- The top's drill patch, whose tie pairs the 1.0 layout does not have.
- The case of a spare whose pin the router cannot reach, which the stage
  answers by leaving that spare out of the next try: no vehicle with spares
  clear of M2 and V1 had one.

A SAT refusal of a cut was shown once outside the stage: with a wrong net
of the database offered first for every cut of the partition's patch, all
three cuts failed their proofs, and the second walk found the right nets.

Times
-----

On 4 threads, with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition synthesis
     - 67 s
   * - partition ECO: patch, two tries of route, splice and check, final report, GDS
     - 925 s (patch 22 s; route 219 s and 194 s; check 134 s and 133 s; final report and GDS about 3 minutes)
   * - partition views, three corners
     - 90 s
   * - top synthesis
     - 33 s
   * - top ECO: patch, two tries of route, splice and check, final report, GDS
     - 1,246 s (patch 14 s; route 342 s and about 330 s; check 164 s a try)
   * - ``signoff --only`` on the top, eight checks
     - 560 s
   * - tap report, both corners
     - 51 s
   * - ``signoff --only frozen,equiv,structure`` on the partition
     - 151 s
