Saltpan-LTJ specification
=========================

Saltpan-LTJ is the leapfrog triejoin unit of the graph-query accelerator. It
runs a multiway join over up to four relations stored as sorted tries and
streams out the result tuples. It is four copies of one hardened join-engine
partition, ``ltj_engine``, around a shared top, ``saltpan_ltj``, in ASAP7 at
800 MHz. The chip carries sixteen such units.

What is seen at the ports and registers is given in the interface note; this
plan gives the function behind it, the pipelines, and the physical plan.

Overview
--------

A job is a list of tiles in memory. A tile holds, for one slice of the first
join variable, the tries of up to four relations, one relation in each lane.
Software writes the query program and the tile list into the control
registers and starts the job. The dispatcher hands tiles to engines, the
AXI4 read master loads each tile into a staging buffer, and the staging
buffer drains it onto the tile write bus into a bank set of the engine. The
engine splits the tile's first trie level into work units and runs one work
unit in each of its contexts. Each context runs leapfrog triejoin over the
tile and sends every tuple that it finds to the result queue, which drains to
the AXI4-Stream port.

.. list-table:: Main parameters
   :header-rows: 1

   * - parameter
     - value
   * - engines
     - 4
   * - contexts per engine (``CONTEXTS``)
     - 8 (accepted 8 to 16, planned 12)
   * - lanes per engine
     - 4, each with two 256 x 64 trie banks
   * - query levels
     - 1 to 4
   * - tile
     - 256 words of 256 bits (8 KiB)
   * - probes per engine and cycle
     - at most 4
   * - tuples per cycle at the stream
     - at most 1

Query program
-------------

The query program is the same for every tile of a job. For each level ``v``
(one level per join variable) it gives a four-bit mask of the lanes whose
relation contains the variable. A lane's trie depth at a level is the number
of earlier levels in which the lane takes part, so a relation's trie must be
built in the order in which the query binds its variables.

The program can place one relation in two lanes. The host then writes the
same trie into both lanes, and the substitution field of ``PROGRAM`` names,
for each lane of the masks, the lane that odd-numbered contexts use in its
place. Contexts of both parities run the same algorithm on the program's
lane numbers, so the tuples and the probe count of a work unit do not depend
on which context runs it. A lane holds one cursor of each context, so the
lanes that odd-numbered contexts use in place of the lanes of the masks must
all differ. Any other substitution is forbidden.

Every level from 0 to levels minus 1 must have a non-zero mask.

Triangle listing (``R(a,b)``, ``S(b,c)``, ``T(a,c)``) places ``R`` in lane 0,
``S`` in lanes 1 and 3 and ``T`` in lane 2:

.. list-table::
   :header-rows: 1

   * - level
     - variable
     - mask
     - cursors (even contexts)
     - cursors (odd contexts)
   * - 0
     - a
     - 0101
     - R lane 0, T lane 2
     - R lane 0, T lane 2
   * - 1
     - b
     - 0011
     - R lane 0, S lane 1
     - R lane 0, S lane 3
   * - 2
     - c
     - 0110
     - S lane 1, T lane 2
     - S lane 3, T lane 2

with ``PROGRAM`` = levels 3, substitution lane 1 to lane 3
(``0x0EC06352``).

Join algorithm
--------------

A cursor of lane ``l`` holds a position ``pos`` in a range ``[lo, hi)`` of
nodes of that lane, the key at ``pos``, and the child range of the node at
``pos``. Let ``c[0] .. c[k-1]`` be the cursors of the lanes in the mask of
level ``v``, in increasing program lane number. Each level keeps a current
maximum key ``M``, the number ``n`` of cursors known to sit at ``M``, and a
cursor pointer ``p``.

Opening level ``v``:

1. The range of each cursor is the child range of the lane's cursor at its
   previous level, or the child range of node 0 when the lane's depth is 0.
   At level 0 the leader lane (the lowest lane of the mask) takes the work
   unit's range ``[start, start + count)`` instead.
2. If any of the ranges is empty, the level is exhausted, with no probe.
3. Otherwise each cursor reads the node at ``lo`` (one probe each), then
   ``M = key(c[0])``, ``n = 1`` and ``p = 1 mod k``.

Search, repeated until the level matches or is exhausted:

- If ``n = k``, the level matches at ``M``.
- Otherwise let ``x = key(c[p])``. If ``x = M``, ``n`` grows by 1. If
  ``x > M``, then ``M = x`` and ``n = 1``. If ``x < M``, cursor ``c[p]``
  seeks the first key at least ``M``; if it runs off the end of its range
  the level is exhausted, else ``x`` is the new key and ``M`` and ``n`` are
  updated as before. Then ``p = (p + 1) mod k``.

On a match at ``M``, ``M`` is the bound key of level ``v``. At the query's
last level the context emits the tuple of bound keys and then advances. At
another level it pushes all four lane cursors and ``p`` onto its stack row
for level ``v`` and opens level ``v + 1``.

Advancing: cursor ``c[p]`` seeks the first key greater than ``M``; if it runs
off the end the level is exhausted, else ``M`` is its key, ``n = 1`` and
``p = (p + 1) mod k``, and the search goes on.

When level ``v`` is exhausted the work unit is finished if ``v = 0``.
Otherwise the context pops the stack row of level ``v - 1``, which restores
all four lane cursors and ``p``, with ``M`` the bound key of that level and
``n = k``, and advances there.

Seek
~~~~

A seek of the cursor at ``pos`` in ``[lo, hi)`` to target ``t`` (first key at
least ``t``, or greater than ``t`` when advancing) gallops and then searches
by halves:

.. code-block:: text

   below = pos; step = 1
   while below + step < hi:
       probe below + step
       if key meets t: above = below + step; stop
       below = below + step; step = 2 * step
   else: above = hi
   while above - below > 1:
       mid = (below + above) / 2      (rounded down)
       probe mid
       if key meets t: above = mid else: below = mid
   if above = hi: the cursor is at its end
   else: pos = above, with the key and child range of the last probe that met t

The first probe of every seek is at ``pos + 1`` and does not depend on ``t``.

Probe count
~~~~~~~~~~~

A probe is one read of a trie bank for a context. The probes of a work unit
are the open reads and the seek reads above, and nothing else: pushes, pops
and emits read no bank. The probe count of a job is therefore fixed by the
tiles, the program and ``SPLIT``, and the ``PROBES`` counters must equal it.
Dropped tiles add nothing.

Work units
~~~~~~~~~~

An engine that receives a tile for the next-tile request splits the leader
lane's root range (the child range of node 0 of the leader lane) into range
units of ``SPLIT`` nodes. An empty leader root range gives no unit, and the
tile's bank set is idle again at once. A job's tuples are exactly the union of the tuples
of its units, each unit searched once, whichever engine and context runs it.

Engine microarchitecture
------------------------

Probe loop
~~~~~~~~~~

Each lane serves one probe per cycle in a four-stage loop:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - the bank samples the address
   * - 2
     - the read data is registered in the lane
   * - 3
     - key compare and next-address select, registered
   * - 4
     - the lane arbiter picks a ready context and drives the bank address register

A context has at most one probe in flight, so its probes are at least four
cycles apart. The arbiter of each lane is round-robin over the contexts that
have a probe ready for it.

For one context alone on its lanes, the intervals from one probe of the
context to its next probe in the same work unit are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - interval, cycles
   * - a probe of a seek
     - the next probe of the same seek
     - 4
   * - the end of a seek, or an open read
     - the next probe, with no other step between
     - 4; 8 for a cursor's first seek in the first round after a level of three or more cursors opens
   * - a probe
     - the next probe, across compares that need no seek, an emit, a push or pops
     - at most 42

Between two probes of a work unit a context passes at most three compares
that need no seek, one emit or one push (whose level then opens empty), and
three pops. The longest interval is 42 cycles: with ``PROGRAM``
``0x0E4FFFF3`` (four levels, every lane in every mask) and the same trie in
all four lanes, a root range of two or more nodes with distinct keys and
below it chains in which every node of levels 0 to 2 has exactly one child,
the last open read of level 3 is followed by three compares that need no
seek, the emit and three pops, and the first probe of level 0's advance
comes 42 cycles after that open read.

Contexts and stack
~~~~~~~~~~~~~~~~~~

The context table holds, for each context, its level, bound keys, the
pointer ``p`` of each level, its work unit and its state. The lanes hold each
context's cursor for their lane. The cursor stack is one 64 x 256 macro, row
``4 * context + level``, with the four lane cursors of a row in 64-bit
fields:

.. list-table:: Stacked cursor
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - key
   * - 39:32
     - ``pos``
   * - 47:40
     - ``hi - 1``
   * - 55:48
     - child range start
   * - 63:56
     - child range end minus 1 (an empty range is stored as start 1, end 0)

A push writes one row and a pop reads one row, one access per cycle. When a
push and a pop are requested in the same cycle the push goes first.

Bank sets
~~~~~~~~~

Bank set ``b`` is bank ``b`` of every lane. One set is probed while the other
is loaded, so a tile load never stalls probes. A tile write word carries node
``i`` of all four lanes, so each lane takes its own 64-bit slice. While the
word of node 0 is written, each lane registers its root's child range, so
that opening a lane at depth 0 needs no probe.

Throughput
~~~~~~~~~~

A context peaks at 0.25 probes per cycle. ``CONTEXTS`` contexts sharing
``L`` busy lanes are capped at ``L / CONTEXTS`` each. With ``S`` in two
lanes the triangle query loads all four lanes, so the cap is 0.5 at 8
contexts and 0.33 at 12. The requirement of 0.15 probes per cycle and
context is an average over the whole sustained run, including tile loads,
stack accesses, emits and the tail of the job. The stream drains one tuple
per cycle for the whole unit, while four engines of 8 contexts at 0.15
issue 4.8 probes per cycle (7.2 at 12 contexts), so the workload graph must
need more than that many probes per tuple. The bench prints probes per
tuple next to the figure.

The figure depends on the graph, the tiles, ``SPLIT`` and the memory
latency. The bench's figure comes from triangle listing on a graph of 36
communities of 28 vertices, in 36 tiles, with ``SPLIT`` 2, a memory that
answers each burst 40 cycles after its address and a stream that is always
ready. That job has 6,740 tuples and 25.0 probes per tuple.

Size and the choice of ``CONTEXTS``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTEXTS`` is the setting that brings the partition nearest its estimate
of 26,000 cells, provided that the workload meets 0.15 probes per cycle and
context. Each context costs about 2,400 cells, mostly its cursor registers in
the four lanes and its context-table entry, and the partition has about
12,000 cells that do not depend on it.

.. list-table:: Partition size and workload figure by ``CONTEXTS`` (plain Yosys synthesis, ASAP7 RVT at SS)
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - probes per kcycle and context
   * - 8
     - 31,400
     - 166.3
   * - 10
     - 35,700
     - 150.4
   * - 12
     - 41,800
     - 135.1
   * - 16
     - 50,500
     - not run

We use 8 contexts, the setting nearest the estimate, and it meets the
throughput requirement. The flow's synthesis, which maps flops with inverted
outputs and keeps the hierarchy, gives 43,563 cells (5,802 um2) for the
partition at 8 contexts. The estimates are therefore corrected to about
43,600 cells for each partition and about 33,000 for the top's own logic
(the top synthesizes to more than its estimate of 14,000, mainly because of
the merger's landing queues, which must hold the registered round trip of
every engine). The whole unit is then about 208,000 cells as placed,
against the first estimate of 118,000. The locked limits (52,000 and 28,000
cells, judged at 1.5 times) hold.

Top microarchitecture
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ltj_axi_reader``
     - AXI4 read master: a tile is two 128-beat INCR bursts, each inside one 4 KiB page; up to four bursts outstanding, the ID selecting staging buffer and half
   * - ``ltj_staging``
     - two 256 x 256 staging macros used in turn; drains a loaded tile onto the tile write bus to one or several engines, one word a cycle
   * - ``ltj_dispatch``
     - walks the job's tiles, answers and arbitrates tile requests, detects the end of a job, runs aborts
   * - ``ltj_merge``
     - round-robin over the four result streams into a 512-entry result queue in two 256 x 128 macros, drained to the stream port
   * - ``ltj_csr``
     - AXI4-Lite slave and control registers on ``ctrl_clk``; reads the counters, which count on ``clk``
   * - ``ltj_metal_revision``
     - eight pairs of tie cells inside ``ltj_csr`` that give the metal revision in ``REVISION``
   * - ``ltj_clkgen``
     - the ``ctrl_clk`` divider gate, its phase alignment, and the reset pipelines

The result queue packs results into aligned pairs. Both macros are written on
even cycles and read on odd ones, so one result a cycle flows in each
direction whatever the occupancy, and a write never meets a read in one
macro.

Metal revision
~~~~~~~~~~~~~~

A released block must be able to take a late fix in its metal layers alone,
and software must then be able to tell the changed part from its base. The
read-only ``REVISION`` register therefore holds the block ID, the RTL
revision and an 8-bit metal revision, which only a change of metal moves.
Release 1.2 has RTL revision 1.2 (0x12) and metal revision 0, so
``REVISION`` reads 0x4C541200 (interface note, section Control registers).

Each metal-revision bit comes from its own pair of tie cells in
``ltj_metal_revision``: a ``TIEHIx1_ASAP7_75t_L`` and a
``TIELOx1_ASAP7_75t_L`` side by side, of which one drives the bit and the
other stays open. The read mux of ``ltj_csr`` reads the module's output, so a
change that moves a bit's net from one cell of its pair to the other flips
the bit in metal alone. Release 1.1 has every bit on its TIELO.

A stock flow would lose the pairs. Synthesis folds constant bits into the
read mux and keeps one tie cell for all constant loads, and the floorplan's
tie fanout repair deletes every tie that is not dont_touch, the open ones
too, and gives each load a new tie beside it. We keep them as follows:

- The module keeps its hierarchy and each tie cell has a keep attribute, so
  synthesis writes all sixteen cells under their RTL names
  (``u_csr.u_metal_revision/u_tie_high_0`` to ``u_tie_low_7`` once the
  netlist is read flat).
- The first database after synthesis sets dont_touch on all sixteen, so no
  repair of a later stage removes or resizes them.
- After global placement the pairs are placed and made FIRM in eight rows
  beside the register read mux that reads them, one pair to a row with the
  TIEHI west of the TIELO.
- The power-grid script joins their supply pins itself, because
  ``global_connect`` skips dont_touch cells.

``scripts/check_metal_revision.py`` reads the final layout of the top in
``make own-checks``. It finds the eight pairs and checks that both cells of
each pair are present, dont_touch and abutting in one row, and that each
bit's net is on exactly one cell of its pair. It prints the metal revision
that the layout encodes and fails if it differs from ``METAL_REVISION``
(default 0).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, ``func``
     - period, ``shift``
   * - ``clk``
     - port ``clk``
     - 1.25 ns
     - 10 ns
   * - ``ctrl_clk``
     - ``clk`` through the divider's clock gate
     - 2.5 ns
     - 10 ns (gate open)

``ctrl_clk`` is ``clk`` through a clock gate whose enable toggles every
cycle, so every other rising edge of ``clk`` passes and the two clocks are
synchronous by construction. Paths between them are ordinary single-cycle
paths. A strobe from the control domain into the core lasts exactly one
``clk`` cycle, qualified by the divider phase. An event from the core into
the control domain is held as a level until the control side clears it, and
the counters stay on ``clk``, so nothing is lost or counted twice.

``ctrl_phase`` comes from the system's own 400 MHz divider. While
``ctrl_rst_n`` is low the gate is closed and the enable follows
``ctrl_phase``, registered, so that at release the first ``ctrl_clk`` edge
falls on an edge of the system's control clock. After release the enable
toggles on its own and ``ctrl_phase`` is not used again until the next
control reset.

Both resets are synchronous to ``clk`` at the ports, because the chip's reset
controller drives them from ``clk``. There is therefore no reset
synchronizer, and every flip-flop has a synchronous reset or none, because
no ASAP7 scan flop has an asynchronous one. ``rst_n`` reaches the core and
the four engines through a two-stage pipeline in the spine, and its register
at each engine's port adds a third stage. The minimum length of 8 cycles
covers the pipeline and the port registers on both sides of the partition
edge. ``ctrl_rst_n`` also needs 8 cycles (four ``ctrl_clk`` periods), so
that the divider's hold and the control reset overlap any transfer that
software had in flight.

The control domain's internal reset is held for four ``ctrl_clk`` edges
after the divider restarts, and a ``clk``-domain flag forces the AXI4-Lite
ready and valid outputs and ``irq`` low until then, from the first edge of
the system's control clock at which ``ctrl_rst_n`` is low. The flag changes
only at such edges, so its paths to the AXI4-Lite outputs have a whole
``ctrl_clk`` period (a multicycle in the SDC, held by an assertion in
``ltj_clkgen``). The job start is a request held as a level in the control
domain until the core, out of its pipelined reset, takes it.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, the divider gate
passes every edge of ``clk``, and every flip-flop shifts at 100 MHz. Clock
gates are explicit, through ``ltj_clock_gate``, one per register group with a
common enable, and ``scan_en`` opens them. A lockup latch sits wherever a
chain passes from the leaves of one clock to those of the other.

Scan chains
~~~~~~~~~~~

Each engine has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``). The top
has eight (``scan_in[7:0]`` to ``scan_out[7:0]``): top chain ``c`` runs
through chains ``2 (c mod 2)`` and ``2 (c mod 2) + 1`` of engine ``c / 2`` in
series, then through a segment of the top's own flip-flops. Chains are
stitched by placement after global placement. The top's segments take its
flip-flops clock gate group by clock gate group, each group in order of
location, so that few links join registers on different branches of the
clock tree. ASAP7's scan flop has only an inverted output, so a chain may
invert between its ends.

RTL freeze
----------

The RTL of both levels is frozen as of the commit that declares it in the
README: the first full pass took both levels to GDS and through sign-off
without calling for an RTL change. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

Release 1.1 changes the RTL once more after the freeze: ``ltj_csr`` gains
the ``REVISION`` register and reads its low byte from the new module
``ltj_metal_revision`` (section Metal revision). A late fix in metal alone
needs a revision number that changes with the metal alone, and no register
of release 1.0 can give one.

Release 1.2 changes the RTL again to repair two faults. In ``ltj_workq``
a unit that joins a bank set in the cycle in which the set becomes idle is
counted as queued for that set, and every unplaced unit joins a set that
holds or loads its tile. In ``ltj_dispatch`` an event not yet delivered to
the control domain is kept through a core reset. The RTL revision in
``REVISION`` is 0x12.
