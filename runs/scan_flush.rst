Scan flush through every chain
==============================

The flow swaps every flop for its scan twin and stitches the chains by
placement (``flow/common/scan_swap.tcl`` and ``scan_stitch.tcl`` in the
partition, ``flow/saltpan_ltj/scan_swap.tcl`` and ``scan_stitch.tcl`` at
the top). Sign-off does not trace chains, so ``scripts/scan_flush.py``
shifts a pattern through each of them in a gate-level simulation.

How the check works
-------------------

We write a netlist from each database with ``write_verilog``
(``scripts/write_netlist.tcl``, which leaves out taps, fill and decap
cells). The script then does the following:

- It traces every chain in the netlist from ``scan_in[c]``: from a net to
  the one scan flop SI, lockup latch D or ``scan_out`` port that the net
  reaches through buffers and inverters, then on from that cell's QN or Q.
  A chain that breaks, forks, loops, ends at another ``scan_out``, holds no
  flop, or has an odd number of inverters in its links is a fault. So is
  a scan flop that is on no chain, and a design without ``scan_in`` ports.
- Spare cells go in after stitching, named with the prefix ``spare_``. A
  spare whose pins are all open, constant or on nets of the prefix (its
  cluster's tie net) is unconnected. It is left out of the scan flops and
  counted apart. A spare that an ECO has connected is a scan flop like any
  other and must be on a chain.
- At the top, the partitions are simulated from their own netlist inside
  the top, all four copies, and the trace runs through them. Top chain
  ``c`` must pass through chains ``2 (c mod 2)`` and ``2 (c mod 2) + 1`` of
  ``u_engine{c / 2}``, in that order. A partition left as a black box is a
  fault.
- Verilator simulates the netlist with ``scan_en`` and ``test_mode`` at 1
  and every other input at 0 (both resets asserted). The cells are modelled
  from their Liberty functions (Yosys ``read_liberty``, slow-corner files).
  The clock gates, which ``read_liberty`` leaves out, are written by the
  script as a latch open while CLK is low on ENA or SE and an AND with CLK.
  The SRAMs use the models in ``sim/models``.
- Random bits go into every chain for the longest chain's length plus 256
  cycles. A chain of ``n`` flops passes when every bit leaves ``scan_out``
  exactly ``n`` rising edges after it was presented, inverted when ``n`` is
  odd, because every scan flop (SDFH) has only QN and the stitching joins
  QN to SI with no inverter. A lockup latch adds no edge. Where the pattern
  does not arrive so, the script searches for the delay and inversion that
  do match and prints them.

Commands::

  make scan-flush-engine FLAT_THREADS=3
  make scan-flush-top FLAT_THREADS=3
  make scan-flush-selftest FLAT_THREADS=3

``FLAT_BUILD`` names the build folder (default ``build/flat``). Each level's
routed database is taken when it exists, else its placed one.

Results
-------

The partition was taken from ``build/ltj_engine/final.odb`` (routed) and
the top from ``build/saltpan_ltj/placed.odb`` (placed against the routed
partition's views). Both pass. Every chain's pattern arrived after exactly
its length, with the expected inversion.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - flops per chain
     - lockup latches
     - shift cycles
     - Verilator build
   * - ``ltj_engine``
     - 4
     - 7,994
     - 1,999, 1,999, 1,999, 1,997
     - 0
     - 2,255
     - 92 s, 1.1 GB
   * - ``saltpan_ltj``
     - 8
     - 39,747
     - 4,970, 4,968, 4,970, 4,963, 4,970, 4,968, 4,970, 4,968
     - 1 in each chain
     - 5,226
     - 493 s, 2.8 GB

Top chains, from the top run::

  chain  flops lockups inverts      measured  segments
      0   4970       1      no     4970 same  u_engine0 chain 0: 1999, u_engine0 chain 1: 1999, saltpan_ltj: 972
      1   4968       1      no     4968 same  u_engine0 chain 2: 1999, u_engine0 chain 3: 1997, saltpan_ltj: 972
      2   4970       1      no     4970 same  u_engine1 chain 0: 1999, u_engine1 chain 1: 1999, saltpan_ltj: 972
      3   4963       1     yes      4963 inv  u_engine1 chain 2: 1999, u_engine1 chain 3: 1997, saltpan_ltj: 967
      ...
  scan flush: PASS, saltpan_ltj: 8 chains, 39747 scan flops, every one shifted

The top's own 7,771 scan flops are split into seven segments of 972 and
one of 967. The partition's chains hold no lockup latch, because all its
flops hang from ``clk`` through clock gates. Each top chain has one, where
it passes from the core clock's flops to those of ``ctrl_clk``. The
simulation runs at zero delay, so these results show connectivity, scan
enables and clock gates in shift, and not shift timing, which is left to
the ``shift`` mode of sign-off and of flat timing.

Self-test
---------

``make scan-flush-selftest`` runs three bad inputs, each of which must fail
with its faults named:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - result
   * - ``no_chains``
     - ``tests/cases/scan/no_chains.v``, a flop and no scan ports
     - ``ltj_engine has no scan_in port, so no chain was found``
   * - ``black_box``
     - the top netlist without the partition's
     - ``ltj_engine is a black box with scan ports: give its netlist``
   * - ``engine_faults``
     - the partition netlist, changed as ``tests/cases/scan/engine_faults.txt`` says
     - chains 0, 1 and 2 fail, chain 3 passes

``make scan-flush-spares-selftest`` needs no build, and CI runs it. Its
case, ``tests/cases/spares/scan_misnamed.v``, holds one chain of three
flops whose middle flop is a connected spare, an unconnected cluster, and
a scan flop tied like a spare but named ``idle_flop``. It must fail with
only ``idle_flop`` off the chain::

  ltj_engine: 1 chains, 4 scan flops with 1 connected spares, 1 unconnected spare flops left out, 259 shift cycles
  FAULT 1 scan flops are on no chain, first ['idle_flop']

The fault file cuts chain 0 at its 100th flop (SI tied low), puts an
inverter into the link before the 500th flop of chain 1, and ties the
scan enable of the 1,000th flop of chain 2 low. The last fault leaves the
chain's wiring intact, so only the simulation finds it::

  chain  flops lockups inverts      measured  segments
      0    100       0      no          none  ltj_engine: 100
      1   1999       0     yes     1999 same  ltj_engine: 1999
      2   1999       0     yes          none  ltj_engine: 1999
      3   1997       0     yes      1997 inv  ltj_engine: 1997
        chain 0: FAULT broken after 100 flops, at u_sched/last_cursor[0][6]$_DFFE_PP_: its output reaches no scan input
        chain 1: FAULT 1 inverters in its links, so its inversion differs from the stitching's
        chain 2: FAULT the shifted pattern does not arrive after the chain length with the expected inversion
  FAULT 1899 scan flops are on no chain, first [...]
  scan flush: FAIL, 4 faults in ltj_engine

All three cases failed as they must.

Not covered
-----------

- The top was placed, not routed. The top run must be repeated on
  ``build/saltpan_ltj/results/6_final.odb`` once it exists, and
  ``make scan-flush-top`` will take it then.
- Capture is not simulated, and no pattern is generated for faults.
- Faults can be placed only in the first netlist given, so the self-test
  runs on the partition alone.

Routed top (top 9)
------------------

``make scan-flush-top`` on the top's final database, with the partition's
netlist in all four copies, after the top's scan segments were reordered
by clock gate group::

    scan flush: PASS, saltpan_ltj: 8 chains, 39747 scan flops, every one shifted

The first attempt stopped in Verilator, because the H-tree buffers and
their nets shared names (``htree_crossing``); the final stage now renames
such nets.

Engine 8 and top 10
-------------------

``make scan-flush-engine`` passed on engine 8 (4 chains, 7,994 scan flops)
and ``make scan-flush-top`` on top 10 with four copies of engine 8 (8
chains, 39,758 scan flops, every one shifted). ``make xstate-final`` passed
on the same final netlists (every control output known for 64 cycles after
both resets) and failed, as it must, on a copy with ``rst_n`` cut.
