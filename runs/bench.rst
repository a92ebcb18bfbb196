Bench and the choice of CONTEXTS
================================

The self-checking bench of ``saltpan_ltj`` runs twelve cases against the
reference model's tuples and exact probe counts (``make bench``, which runs
``signoff run --only lock,design,bench`` at both levels).

Throughput and size
-------------------

The workload run is triangle listing on a generated graph of 36 tiles, 504
work units at ``SPLIT`` 2, 6,740 tuples and 168,612 probes (25.0 probes per
tuple). The figure is probes per thousand cycles and context over the whole
job, from the ``PROBES`` and ``CYCLES`` registers.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells (Yosys, RVT SS)
     - job cycles
     - figure (target 150)
   * - 12
     - 41,800
     - 26,001
     - 135.1
   * - 10
     - 35,700
     - not recorded
     - 150.4
   * - 8
     - 31,400
     - 31,676
     - 166.3

At 12 contexts the run misses the target. Lane 2 (relation ``T``) carries
41% of the probes, and about a fifth of the context-cycles are idle at tile
boundaries and in the job's tail, so adding contexts adds little probe rate
while the figure divides by the count. Eight contexts are nearest the
estimate of 26,000 cells and meet the target, so ``CONTEXTS`` is 8 and the
size estimate is corrected in the specification. The 12-context and
10-context figures were measured on the RTL before the merger rework; the
8-context figure is from the RTL at commit ff335ff.

The single-context run reaches 0.250 probes per cycle over its best window
of 120 cycles (0.197 over the whole job), so the hand-off between lanes keeps
a context's probes four cycles apart.

Faults found by the bench
-------------------------

- ``+test=stall``: the first merger kept each queued result's engine in a
  table of 64 runs of up to 16 results. Under a long stall the table filled
  with short runs and the queue stopped at 108 results. The stream's ``tid``
  is now the job number, which the read side counts itself, so the queue
  keeps no per-entry tag and fills to 512 (517 held with the output
  registers).
- The mutation check's clean run failed 11 of 12 runs on the RTL as Yosys
  reads it (``PROBES add up to 92, the model counts 671``). A variable part
  select on the left side in ``ltj_axi_reader`` came out of Yosys with a
  negative start, which Verilator dropped, so staging buffer 1 drained
  without data. Constant halves now read the same in every tool.

Runs and times
--------------

``signoff`` allows twelve runs, so a run can now chain tests
(``+test=errors+abort``), each with its own watchdog from its start. The
runs at both levels are ``workload``, ``single+split``, ``stall`` (seed 11),
``ring``, ``reset_core``, ``reset_ctrl``, ``reset_both+reset_random``,
``errors+abort``, ``fourlevel``, ``empty``, ``small`` (seed 7) and
``reset_crossing``. Every run starts with an 8-cycle reset, the
specification's minimum. All twelve pass at both levels, 17.5 s of run time
at the top and 17.0 s at the partition.

Later, ``reset_core`` gained a core reset at the end of a tile load,
``empty`` the case ``narrow_swapped`` and ``fourlevel`` the case ``skip``
(:doc:`mutants`, run 4). With them all twelve runs passed at both levels in
``signoff run --only lock,design,bench -j 3`` at commit e5bcef3, 16.8 s of
run time at the top and 16.4 s at the partition. Of that, ``reset_core``
takes 1.8 s, for 41k simulated cycles where it had 16k.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - length
   * - ``split``
     - case ``whole`` (two tiles of 180 roots) at ``SPLIT`` 300, 257, 384
       and 511, each against the model's tuples and exact probe count
       (1,191), and ``SPLIT`` read back
     - 21.4k cycles
   * - ``reset_crossing``
     - a core, control or joint reset of 8 cycles in every ``clk`` cycle
       of a job's start through its interrupt (32 cycles), a ``CYCLES_LO``
       read (8) and an abort write with read bursts in flight (10): 150
       resets, released 50 times at each divider phase, each followed by an
       access in the first cycle and a checked job
     - 39.7k cycles
   * - ``reset_random``
     - six rounds under random traffic, each after a random share of the
       job's tuples: core, control, both together, and both 1 to 7 cycles
       apart, then STATUS, the reset values, cleared counters and a checked
       clean job
     - 26.7k cycles
   * - ``reset_core``, end of a tile load
     - 16 core resets of a job of one tile, 256 to 271 cycles after its last
       read beat, each with the next job (the following tile of ``narrow``
       at another base) pending, which then runs and is checked in full
     - 25k cycles
   * - ``narrow_swapped`` in ``empty``
     - the ``narrow`` case with ``S`` in lane 3, its copy in lane 1 and the
       unit patterns moved on by one, so odd contexts open a one-node range
       at its end in lane 1
     - 2.6k cycles
   * - ``skip`` in ``fourlevel``
     - a triangle query with lane 0 in levels 0 and 2 only, whose one-node
       child ranges are opened from restored stack rows
     - 2.2k cycles
   * - ``ring_order``, after ``ring+ring_wait``
     - case ``ring_order`` seven times after a core reset, tile 0 dropped
       and tile 8's bursts delayed 121 to 127 cycles: a unit of tile 3 that
       reaches engine 0 after tile 8 must wait for all of tile 8's units, so
       the tuple of tile 8's last unit must leave ahead of that of tile 3's
       last unit, and both must come from engine 0
     - 42k cycles

Later still, the ``ring`` run gained ``ring_order`` (:doc:`mutants`, run 5).
All twelve runs passed at both levels at commit 3805203, 23.0 s of run time
at the top on a machine with a load of 12 to 16 on 15 cores. On that
machine the ``ring`` run takes 5.1 s with ``ring_order`` and 3.0 s without.
The twelve runs simulate 384k cycles, of which ``ring_order`` is 42k.
``signoff run --only coverage`` then passed at both levels: 99.3% of lines
and 98.0% of branches at the top, 99.3% and 97.8% at the partition.

The partition also has a bench of its own ports,
``tb/engine/ltj_engine_tb.sv``, which ``signoff/ltj_engine.toml`` names as
an extra bench. ``signoff`` runs it in the partition's mutation and
coverage checks only, and leaves it out at a release. It plays the
dispatcher of one engine, holds the ring quiet, and checks the tuples and
probes against the model, the result port rule and the meaning of
``st_idle``:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - length
   * - ``+test=held``
     - two ``narrow`` tiles with ``res_ready`` low from the start until
       3,000 cycles after the last load; ``st_idle`` must stay low while the
       engine keeps the job's two tuples
     - 3.6k cycles, 0.05 s
   * - ``+test=stalls +seed=3``
     - the five ``small`` tiles with the result port stalled at random for
       up to 400 cycles at a time
     - 18k cycles, 0.18 s

Run alone on the partition's draw of mutants (52 with those redrawn),
``held`` fails on 24 of them and ``stalls`` on 32, so the checks of both
runs are seen to fail.

Each new test was seen to fail on a patched copy of the RTL that the old
runs pass: ``SPLIT`` cut to eight bits (``split``), a start taken during a
core reset and a control reset that does not abort (``reset_crossing``), and
``core_reset`` set with no job running (``reset_crossing``,
``reset_random``). The copies were built outside ``rtl/``. Of the later
tests, the end of a tile load and ``narrow_swapped`` catch a mutant each,
and ``skip`` fails on a copy of ``ltj_lane`` whose lane 0 restores its child
start one too high, which every other run passes. ``ring_order`` and the
partition's ``held`` run each catch a mutant of ``signoff``'s draw
(:doc:`mutants`, run 5).

Levels of three and four cursors
--------------------------------

Every earlier case had two cursors at each level. After a level opens, the
third and later cursors are first compared with the maximum in place, and
only a cursor below it seeks, so no run reached that compare. The
``fourlevel`` run now ends with the case ``fourway``:

- ``PROGRAM`` 0x0E4C6BF3, four levels, with all four lanes at level 0,
  lanes 0, 1 and 3 at level 1 and two lanes at levels 2 and 3.
- ``R(a,b)``, ``S(a,b,c)``, ``T(a,c,d)`` and ``U(a,b,d)`` hold the rows of
  a set of 4-tuples and rows of their own, over domains of 12 keys for
  ``b``, ``c`` and ``d``.
- 2 tiles, 66 units at ``SPLIT`` 1, 167 tuples and 3,150 probes.

The model counts the cursors that meet the maximum at that first compare (4
at level 0 and 55 at level 1), and ``model/gen_cases.py`` stops if level 0
or level 1 has none.

On a copy of the RTL whose ``ltj_sched`` marks a level's cursors as all
checked when the level opens (line 637, ``steady_next`` set to 1 instead of
0), each of those cursors seeks from ``pos + 1`` and passes over its own
node. The run then fails, and the other eleven pass::

  BENCH FAIL at 21013.75 ns: PROBES add up to 2784, the model counts 3150

With the RTL as it is, ``signoff run --only lock,design,bench`` at the top
passed 15 of 15 items, with 32.1 s of run time. The ``fourlevel`` run took
1.2 s, and its new job 2,541 cycles. The copy was built outside ``rtl/``.
The first-round interval of 8 cycles in the specification's probe loop is
not checked. A cursor below the maximum takes the same probes whether or
not the compare comes first, so only its cycles differ.

REVISION
--------

The ``small`` run reads ``REVISION`` (0x02C) after the power-up reset and
checks the block ID 0x4C54, the RTL revision 0x11 and the metal revision.
It then writes the inverse of that value and expects the same value back,
since the register is read-only. The expected metal revision is 0 unless the
bench is given ``+metal_revision=N`` or is built with the define
``METAL_REVISION``, so a build whose change is in metal only runs the same
bench with its own number. The unmapped-address check of that run moved from
0x02C to 0x038.

We ran the check on scratch copies of the RTL outside ``rtl/`` before the
register was in the RTL. It passed on a copy with the register added, and
failed on the RTL without it (``REVISION 00000000: block ID 0000, expected
4c54``), on that copy with ``+metal_revision=1`` and with ``METAL_REVISION``
defined as 1, and on a copy whose register takes writes. With the register
in the RTL, ``signoff run --only design,bench`` at the top passed 15 of 15
items at commit ef80517. The mutation figures of run 4 come from commit
e5bcef3, before this check. The reference model has no register map, so
nothing was added to it.

The counters' high-half holding rule across a carry cannot be reached in
the bench, which may not reach inside the design and would need 2^32
cycles. ``make counter-test`` checks it on the counters and the register
read path in Icarus, with the counter preset below the carry, and ``make
counter-test-mutant`` shows it fail on a copy whose high half is not held.
Both run in CI.

Core reset at the end of a job
------------------------------

``reset_end`` runs after ``reset_crossing`` in the same run. A job of one
``narrow`` tile first runs alone, and its interrupt, counted from its first
read beat, places a core reset of 8 cycles in each cycle from 10 before
that interrupt to 4 after it, each in a new run of the same job. The job is
clean, has SLVERR on its first beat, or is aborted while its bursts are
open. Each kind runs at read latencies of 20 and 21 cycles, whose ``CYCLES``
(639 and 640 for the clean job) put the job's end at both phases of the
divider. After each reset ``STATUS`` must show exactly one of ``done`` (or
``aborted``) and ``core_reset``, ``IRQ_STATUS`` the same bits, ``irq`` high,
``BAD_TILE`` 0, and ``bad_tile`` once ``STATUS`` had shown it or with ``done``. A clean job
then runs and is checked by its registers and stream. That is 90 resets and
121k cycles, 6.4 s of the run's 8.7 s. The twelve runs at the top then take
34.5 s.

On the RTL of commit e07a911 the sweeps at latency 20 pass, and at latency
21 each kind loses the job's end event with the reset 4 cycles before the
interrupt, which ends the run::

  BENCH FAIL at 90971.25 ns: clean job, latency 21, core reset -4 cycles from its interrupt: STATUS 00000000, expected exactly one of done and core_reset

Run past its failures, the bad-tile job reads ``STATUS`` 0x04 and
``IRQ_STATUS`` 0x2 there, and the aborted job 0x00 and 0x0, with ``irq``
low in all three. The repair of commit 8cc1c26 keeps an event not yet
delivered through a core reset, and with it the run passes. With ``reset_end`` in
the bench lists of both levels, ``make bench`` passes 15 of 15 bench items
at each.

Not checked
-----------

- The bad-tile event across the clock crossing, and the register copy at a
  job's start, in every cycle of a transfer.
