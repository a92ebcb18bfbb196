ltj_engine: second route, its sign-off run and the ECO
======================================================

Engine 7: second route
----------------------

The flow of commit 5ac1c08 (scan port buffers without brackets in their
names, ``SLEW_MARGIN`` 15) ran again from placement with ``make engine-final
ENGINE_CORES=8``. Detailed routing converged in 1 h 51 min on 8 threads at
a peak of 21.8 GB and ended with 0 violations. At global route the setup
slack was +53.1 ps at slow and the hold slack +10.0 ps at fast; the clock
leaves spread from 244.5 to 339.9 ps at slow (95.4 ps, against 57 ps in
engine 6).

Sign-off run on engine 7
------------------------

``signoff run signoff/ltj_engine.toml --record -j 8`` took 13 minutes and
wrote ``runs/signoff.csv``. It passed 22 checks and failed five: ``power``,
``ir`` and ``record`` only because their pending rows no longer had anything
under them, and these two:

.. code-block:: text

    FAIL  parasitics   3 of 4 items passed
            fail slew/func/SS: 16 pins over; worst u_sched/_11747_/B2 0.3347 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 172.19 ps (at most 60), g_lane[2].u_lane/root_single[1]$_DFFE_PP_/CLK; 1 of 7994 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +61.8 ps
     - +153.1 ps
     - +204.5 ps
   * - hold slack, func and shift
     - +16.5 ps
     - +12.0 ps
     - +6.6 ps
   * - port-register clock skew, func (limit 62.5 ps)
     - 15.7 ps
     - 11.2 ps
     - 8.9 ps

Static IR drop was 0.90% on VDD and 0.79% on VSS (limit 1%), both worst at
``clkbuf_leaf_72_clk_regs``; power 55.2 mW on the workload at TT. DRC, LVS,
routing, equivalence, gate-level simulation (24 of 24) and coverage passed.

The hold slack at FF (+6.6 ps) now covers the 4 to 6 ps that flat timing is
known to take from a partition.

Both failures come from two nets:

- ``u_sched/net5426``, a select line driven by a ``BUFx5`` (LVT) at
  (88, 70) um to 23 ``OAI22`` inputs 30 to 65 um away, 48 fF in all. The
  estimate after global routing had it under the limit.
- ``clknet_leaf_72_clk_regs``, a leaf that carries the clock pins of two
  SRAMs (25 fF each) besides six registers and a dummy load, 66 fF. Its far
  register reads 182.7 ps at slow, the SRAM clock pins 135.7 and 85.8 ps.
  Every other clock pin of the partition is under 70 ps at slow.

ECO stage
---------

``make engine-eco`` (``flow/ltj_engine/eco.tcl``, settings in
``flow/ltj_engine/eco.mk``) reads the routed database of the base run with
its extracted SPEF on each corner and gives every clock pin over 70 ps at
slow a ``BUFx12`` (SLVT) of its own beside it, repairs signal slew 3% under
the limit and hold to 6 ps, legalizes only the new and resized cells and
routes again. It writes the result as its own flow variant, from which the
flow's final report and GDS steps run, and its files then stand as the
partition's ``final.*``. Its edits:

.. code-block:: text

    eco before: setup WNS 59.6 ps, hold WNS slow 16.5 fast 6.6 ps, slew violators 16
    eco: clock pin g_lane[2].u_lane/g_bank[1].u_bank/u_ram/clk on clknet_leaf_72_clk_regs at 135.7 ps (limit 70) gets a buffer at 37.8 190.3
    eco: clock pin g_lane[2].u_lane/root_single[1]$_DFFE_PP_/CLK on clknet_leaf_72_clk_regs at 182.7 ps (limit 70) gets a buffer at 34.0 175.9
    eco: clock pin g_lane[3].u_lane/g_bank[0].u_bank/u_ram/clk on clknet_leaf_72_clk_regs at 85.8 ps (limit 70) gets a buffer at 71.2 190.3
    eco repaired: setup WNS 59.6 ps, hold WNS slow 16.5 fast 6.6 ps, slew violators 0
    eco: 3 clock buffers, 4 cells new or resized, 0 removed

Routing the ECO incrementally failed twice:

- With only the six touched nets taken off, and again with the nets of
  every cell within 2 um of a changed cell (398 nets), the router stopped in
  its first iteration: ``[ERROR DRT-1231] Pin
  u_workq/run_next\[0\]\[7\]$_DFFE_PP_/SE does not have access point``. The
  same error came from a session that read the routed database and called
  the router with no edit at all, so the edits were not its cause.
- With the wires of all 206 scan enable nets taken off as well, the router
  passed that point, left 6,749 and then 1,362 violations, and stopped in
  its third iteration on another pin: ``Pin
  g_lane\[0\].u_lane/g_cursor\[7\].span_q\[0\]$_DFF_P_/SI does not have
  access point``.

A third attempt took every signal net's wire off and routed the whole
partition from its guides. Its first two iterations ended with exactly the
same counts (6,749 and 1,362), so the router had been routing every net
from its guides in all three attempts, and it was stopped before the third
iteration, where the same stop was due.

The stage now makes the same edits on the base run's global-routed
database (``5_1_grt.odb``), judged on the SPEF extracted from its detailed
route, which has the same nets, and hands the result to the flow's own
detailed route, fill, final report and GDS steps as the variant ``eco``.
That is the path the first route took without a stop. The edits on that
database were the same as above, to the picoseconds.

Result
------

``make engine-eco ENGINE_CORES=8`` made the edits above on the global-routed
database, and the flow's detailed route converged in 1 h 59 min on 8
threads (19,476 violations after the first iteration, then 3,482, 2,831,
173, 32, 29 and 29, and 0 after a stubborn iteration), followed by fill,
the final report and the GDS merge.

``signoff run signoff/ltj_engine.toml --record -j 8`` on the result (with
the partition's assertions disabled until its first reset, the only RTL
change since engine 7) took 16 minutes::

    SIGNOFF PASS ltj_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +58.6 ps
     - +152.4 ps
     - +204.3 ps
   * - hold slack, func and shift
     - +15.6 ps
     - +11.0 ps
     - +5.8 ps
   * - worst signal slew (limit 320 ps)
     - 289.4 ps
     - 271.6 ps
     - 269.0 ps
   * - worst clock slew (limit 60 ps, TT)
     -
     - 42.8 ps
     -
   * - port-register clock skew, func (limit 62.5 ps)
     - 16.0 ps
     - 11.5 ps
     -

Static IR drop 0.57% on VDD and 0.52% on VSS (limit 1%), power 55.2 mW on
the workload at TT, coverage 99.1% of lines and 97.5% of branches, mutants
26 of 30 and 17 of 20 in control logic. ``runs/signoff.csv`` holds this
run's figures.

Area for the outline: 7,173.7 um2 of cells and 7,174 um2 of SRAM macros,
14,347.7 um2 in all. At 53% utilization that is 27,071 um2 of core, or
139.06 x 194.68 um at 1.4:1; the present core is 134.784 x 189.54 um
(25,547 um2, 56.2%).
