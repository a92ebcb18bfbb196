saltpan_ltj: clock tree, routing and GDS
=========================================

The first part of this record (top 6) took the top through the clock tree
and global routing on the first routed partition's views. The second part
(top 7 and top 8) is the pass to GDS on the second routed partition.

Top 6: clock tree and global route
==================================

The placed top (``make top-place``, on the views written from the routed
partition with its extracted parasitics and propagated clock) was taken
through the clock tree and global routing with ``make top-grt NUM_CORES=4``.
The new stages read ``flow/saltpan_ltj/route.mk``, which includes
``config.mk``, so synthesis, floorplan and placement were reported as
unchanged and not run again. The clock tree stage hashes the partition's
views as well, because it reads the partition's insertion delay from them.
Detailed routing was not started (see the last section).

Clock tree
----------

``htree.tcl`` builds the H-tree of ``doc/floorplan_top.rst`` (five SLVT
``BUFx16f`` from the ``clk`` pin to each tap, fixed on rows) and the fifth
branch, takes the four SRAM clock pins off the net, and hands the tree
builder the nets below the fifth branch with ``-clk_nets``. The first run
stopped at once::

  [ERROR CTS-0056] Error when finding -clk_nets in DB.

The list was passed as a Tcl list, and the braces around the names with
brackets reached the database lookup. It is now passed as one string.

With the tree built, the taps agree within 0.4 ps at both corners, but the
top's own leaves did not. The tree builder balances no gate's tree against
another's, and the first run (no balance, two delay buffers on the ungated
chain) had the top's registers spread from 347 to 524 ps at the slow corner.
The gated groups fall in three sets: the 32 request-queue gates of the
dispatcher at 367 to 381 ps (26 registers each), most of the merger's gates
at 397 to 418 ps (129 registers), and five landing-entry gates of the merger
at 443 to 480 ps, whose registers lie far apart and whose trees are deep.
``cts_post.tcl`` now delays every early group to the aim (the median group,
because the partition's leaves at 380 ps, taps plus the mean clock tree path
of the partition's view, are earlier than the trees can be).
It added 37 delay buffers. A late group is left as built: moving its gate
ahead of the gate tree was tried, but the added wire slowed the whole branch
and the aim drifted.

The control clock is placed from ``clk`` at the divider gate plus the gate's
delay, because with both corners loaded OpenSTA gives ``ctrl_clk`` a wrong
latency up to the gate (300.6 ps at both corners, against 363.4 ps for
``clk`` at the gate plus 31.4 ps of gate delay at the slow corner). The
report below reads one corner a session, as sign-off does.

Tap report, placement parasitics (``build/saltpan_ltj/reports/htree_cts_slow.txt``
and ``htree_cts_fast.txt``)::

  tap u_engine0/clk 184.8       (fast 132.3)
  tap u_engine1/clk 184.5       (fast 132.1)
  tap u_engine2/clk 184.4       (fast 132.0)
  tap u_engine3/clk 184.7       (fast 132.2)
  tap_spread 0.4 (limit 20)     (fast 0.4)
  partition_registers 347.1 to 413.7     (fast 240.1 to 296.2)
  top_gated 6122  min 374.5 mean 394.5 max 508.6
  top_ungated 1441  min 381.5 mean 395.6 max 469.5
  top_ctrl_clk 216  min 417.9 mean 421.7 max 428.0
  top_srams 4  min 407.6 mean 444.2 max 478.4
  insertion_clk_max 508.6 (limit 600)     (fast 321.2)
  insertion_ctrl_clk_max 428.0 (limit 715)     (fast 274.4)
  skew_both_levels 161.5 (limit 100)     (fast 86.4)

.. list-table::
   :header-rows: 1

   * - figure
     - first tree, no balance
     - balanced fifth branch
   * - tap spread, slow / fast
     - 0.4 / 0.4 ps
     - 0.4 / 0.4 ps
   * - top's ``clk`` registers at slow, min / mean / max
     - 347.1 / 408.4 / 523.8 ps
     - 374.5 / 394.7 / 508.6 ps
   * - skew across both levels, slow / fast
     - not measured one corner a session
     - 161.5 / 86.4 ps
   * - setup WNS at slow after repair
     - -4.3 ps
     - -3.5 ps
   * - hold WNS at fast after repair (flow, both corners loaded)
     - -98.7 ps
     - -81.4 ps
   * - hold misses after repair
     - 273
     - 269
   * - cell area after repair
     - 6,299 um2
     - 6,284 um2

Repair inserts about 14,800 hold buffers (``hold*`` instances), or about
1,080 um2, 17% of the cell area, against the 10% limit. Before repair 7,600
endpoints missed hold at the fast corner. The causes are the 50 ps hold of
the SRAM inputs, whose clock pins hang on leaves 50 ps later than the mean
register, and scan links between gate groups whose leaves are up to 135 ps
apart. A first attempt to hang the SRAMs one level higher put two of them
on a repair buffer of a long clock wire, and the ungated leaves then reached
604 ps; it was taken back. The remaining hold misses after repair are
mostly ``clk`` to ``ctrl_clk`` paths into ``u_csr`` (``counter_hold``,
``status_bad_tile``), which the flow times with the wrong control-clock
latency above.

No lockup latch was added between a partition's scan chains and the top's
``clk`` segment. Both ends are ``clk`` leaves placed to the same time, and
the link is one hold path among the thousands that repair covers. The
existing latch between each chain's ``clk`` and ``ctrl_clk`` segments stays.

Global route
------------

Global routing found no overflow after 12 extra iterations. It used 11.7%
of the tracks (M2 21.2%, M3 24.1%, M4 24.1%, M5 19.3%, M6 1.9%, M7 1.1%),
and the wire length was 631 mm. Repair on the routed parasitics fixed 28
slew violations and 148 setup endpoints and added 13 hold buffers in its
last pass. The step took 17 minutes, 4 of them in pin access.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and repair
     - global route
   * - setup WNS at slow / fast
     - -3.5 / +198.0 ps
     - 0.0 / +219.6 ps
   * - setup TNS
     - -4.1 ps
     - 0
   * - hold WNS at slow / fast (flow, both corners loaded)
     - -8.9 / -81.4 ps
     - +15.3 / -58.4 ps
   * - hold misses
     - 269
     - 28
   * - tap spread at slow / fast
     - 0.4 / 0.4 ps
     - 8.9 / 9.6 ps
   * - top's ``clk`` registers at slow, min / max
     - 374.5 / 508.6 ps
     - 376.1 / 507.7 ps
   * - cells, cell area
     - 47,448, 6,284 um2
     - 49,106, 6,409 um2
   * - overflow
     -
     - none

The taps spread by 9 ps after global routing, against 0.4 ps on placement
estimates. The route guides (``reports/htree_layers_grt.txt``) show why::

  htree_tap0 M4 37
  htree_tap1 M2 35
  htree_tap2 M4 35
  htree_tap3 M2 33 M4 4
  htree_west M5 67 M6 1 M7 134
  htree_east M6 1 M7 201

The router's clock layer range (``set_routing_layers -clock M6-M7``) holds
only clock nets that drive no register, and a partition's ``clk`` pin
counts as one. The stubs were therefore routed on M2 and M4, two of them on
each, and the west bar left M7 for 67 um of M5. The trunk, crossing and
east bar stayed on M6 and M7. A buffer beside each partition's ``clk`` pin
would make the stub a net that drives no register, so that the range holds
it too. The hold misses left after global routing are the ``clk`` to
``ctrl_clk`` paths into ``u_csr`` described above.

Failed and not checked
----------------------

- Skew across both levels is 161.5 ps at the slow corner against 100 ps,
  because of the five slow landing-entry gates and the SRAM clock pins.
- The H-tree stubs and part of the west bar are not on M6 and M7 after
  global routing, and the taps spread by 9 ps there (limit 20 ps).
- Detailed routing was not started, because skew and hold are not met and
  the record was due.
- Hold buffers take about 17% of the cell area against 10%, and hold is not
  met after repair.
- The partition's leaves are taken from its views: the clock tree path of
  its ``clk`` pin is 162.7 to 228.9 ps at slow (108.2 to 163.9 ps at fast).
  That is less than the insertion the partition reports on itself (244.5 to
  339.9 ps at slow), which counts the driving cell of its own constraints.
  Flat timing across both levels has not been run on this tree.
- ``top-route`` and ``top-final`` are written but have not been run, so
  fill, the final report, the SPEF, ``6_final.odb`` and ``6_final.gds`` are
  missing, and the tap report on extracted parasitics (``make
  top-htree-report``) has not been made.
- No sign-off check was run on these databases.

Top 7 and top 8: second pass
============================

The partition was routed a second time (engine 7, :doc:`ltj_engine_eco`)
and its views written again from its extracted SPEF, one corner a session.
Their clock tree path of ``clk`` is 164.2 to 244.4 ps at slow (162.7 to
228.9 ps before). The top was synthesised and placed again on them.

Stock tree below the fifth branch (tried, taken back)
-----------------------------------------------------

A trial in a scratch build let the stock tree builder, with
``-balance_levels``, build the whole tree of the top's own sinks from the
clk port, and hung it from the fifth branch afterwards, so that the gated
branches would be balanced against each other. It was worse: the top's
leaves spread from 501.9 to 632.2 ps at slow (130 ps), later than the
scripted fifth branch, and the balance against the partitions needed 44
delay buffers at the taps and oscillated. The scripted fifth branch was
kept.

Changes of top 7
----------------

- A buffer beside each partition's ``clk`` pin (``htree_pin0`` to
  ``htree_pin3``), 1.5 um from the partition edge. The stub from the tap
  then drives no register, and global routing put all four stubs on M6
  (``reports/htree_layers_grt.txt``: ``htree_tap0 M6 35`` and so on); the
  west bar no longer leaves M7 for M5. The first run stopped in detailed
  placement (``DPL-0011`` padding) with the pin buffers against the
  partition edge.
- Each SRAM clock pin joins the leaf of the earliest ungated register within
  40 um, not of the nearest. The staging SRAMs landed at 382.7 and 384.3 ps
  (slow); the result queue SRAMs found no ungated leaf earlier than 443.5 ps
  within reach.

Top 7 reached global routing with 48,989 cells, 18,095 of them tree and
hold cells, and the same skew as top 6. A count of the hold buffers of its
clock tree stage by the endpoint they serve::

    hold buffers 14934
    flop/SI 11970
    logic 3004
    flop/D 741
    macro:fakeram_256x128/wd_in 525

Four in five served scan links. The chains were stitched by location
across the whole spine, so most links joined registers behind different
clock gates, whose trees end tens of picoseconds apart.

Changes of top 8
----------------

- ``scan_stitch.tcl`` orders the top's flip-flops clock gate group by clock
  gate group (73 groups), the groups by the serpentine order of their
  centres and each group in serpentine order, before cutting the eight
  segments.
- ``HOLD_SLACK_MARGIN`` is 10 ps, as in the partition, where 10 ps left
  +6.6 ps at sign-off; it was 20 ps.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - top 7
     - top 8
   * - cells
     - 48,989
     - 37,165
   * - tree and hold cells
     - 18,095
     - 6,270
   * - cell area
     - 6,382 um2
     - 5,519 um2
   * - hold endpoints before repair at the tree stage
     - 7,712
     - 1,108
   * - setup WNS at slow
     - -1.4 ps
     - -1.7 ps (one endpoint)
   * - hold WNS at fast (flow, both corners loaded)
     - -52.9 ps
     - -17.6 ps (10 endpoints)
   * - tap spread at slow / fast
     - 0.6 / 0.6 ps (tree stage)
     - 3.8 / 3.3 ps
   * - skew across both levels, slow / fast (tree stage)
     - 156.1 / 76.4 ps
     - 156.4 / 94.1 ps
   * - overflow
     - none
     - none

The hold endpoints left in the flow are ``clk`` to ``ctrl_clk`` paths into
``u_csr``, which the flow reads with the slow corner's latency up to the
divider gate. Skew across both levels is still set by the late
landing-entry gate trees of the merger (up to 515 ps at slow) against the
partition's earliest leaves (358.6 ps).

Top 8 detailed route (stopped) and top 9
----------------------------------------

Top 8's detailed route on 8 threads went from 12,030 violations after the
first iteration to 1,534, 815, 153, and then stayed between 123 and 131 from
the tenth to the fifteenth iteration. The report of iteration 10 placed 97
of its 138 markers at the west edge and 41 at the east edge, all at the
channel's height, between the AXI4 read and stream pins::

    violation type: Metal Spacing
        srcs: net:m_axi_rdata[52] net:m_axi_rdata[50]
        bbox = (0.0920, 195.9120) - (0.1790, 195.9320) on Layer M4

The pins sat on every second track of M4 and M6, and each drops a via to
the vertical layer beside it within a few tenths of a micron of the die
edge (end-of-line keep-out 51, metal spacing 44, short 22, cut spacing 17).
The run was stopped. ``pins.tcl`` now puts them on every fourth M4 track
and every third M6 track, and top 9 ran again from the floorplan with
``make top-final NUM_CORES=6``. At global route it read setup +1.9 ps at
slow, hold +4.7 ps at fast, no violating endpoint, 36,950 cells (5,979
tree and hold cells) and no overflow.

Top 9 detailed route, GDS and sign-off
--------------------------------------

Detailed routing converged to 0 violations in 1 h 5 min on 6 threads
(12,000 violations after the first iteration, 1,337 after the second), and
the final stage merged the partition's GDS of engine 7 (before its ECO).

The first whole ``signoff run signoff/saltpan_ltj.toml -j 8`` passed 16
checks, among them DRC (39 minutes; the deck ran on 304 of 1,520 windows),
LVS, routing, mutants, bench, coverage, sdc and exceptions. Most failures
had one cause: each H-tree buffer and its output net had the same name
(``htree_crossing`` and so on, from ``tree_buffer`` and ``insert_buffer``),
which Yosys and Verilator refuse in a netlist, and which left 86 nets
without parasitics::

    ERROR rtl   error run: yosys exited with 1: ... ERROR: Cannot add cell `\htree_crossing'
                because a signal with the same name was already created
    FAIL  parasitics  SS: 86 of 38443 loaded nets have no or partial parasitics: htree_ungated_1, htree_tap3, ...

``final_pre.tcl`` now renames every net that shares an instance's name
(90 nets), and the final stage ran again. The gate-level runs of the
synthesised netlist had also failed, from all four starts, on an assertion
of the partition's RTL at 1 ns, before the reset had reached the partitions
through the top; the partition's assertions are now disabled until its
first reset. The top's structure check needed allowances for the lockup
latches, the constant AXI4 fields and the unread address and strobe bits,
and the grid check the bumps as power sources (``make top-power-sources``).

A second run, of every check but DRC and mutants (whose inputs had not
changed), passed 22 checks, among them gatesim (24 of 24), equiv, rtl,
structure, crossings, parasitics, power, LVS and routing, and failed six
(lines shortened):

.. code-block:: text

    FAIL  slack        setup/func/SS: -0.003 ns, s_axil_araddr[4] to u_csr.s_axil_rdata[14]; 1 endpoint
                       hold/shift/FF: -0.033 ns, s_axil_bready to u_csr.bvalid_q; 48 endpoints
    FAIL  clocks       slew/func/TT: 124.53 ps (at most 60), scan_lockup_0/CLK; 17 of 7779 pins over
    FAIL  electrical   slew/func/SS: 17 pins over; worst output538/A 0.3897 ns (at most 0.32)
    FAIL  ir           drop/VDD: 6.2113 % (at most 2), 43.5 mV at u_engine3
                       drop/VSS: power.sources: ['M9', 7.083, 42.16] lies on no wire of VSS
    FAIL  levels       the partition's run was on older RTL
    ERROR record       no record of the top

Functional hold is met in the second run; the first run's hold misses at
FF (from ``u_engine3/res_data`` into the merger) came from the unannotated
H-tree nets. The tap report on the extracted SPEF (``make
top-htree-report``): taps 189.2 to 201.4 ps at slow (spread 12.2 ps),
insertion 507.6 ps on ``clk`` and 419.2 ps on ``ctrl_clk``, skew across both
levels 154.2 ps at slow and 98.1 ps at fast from the partition's view.

Failed and not checked
----------------------

- Setup misses by 3.0 ps on one AXI4-Lite read path, and hold in shift
  mode by up to 32.7 ps on AXI4-Lite inputs into ``u_csr``; a hold ECO on
  the routed top is the next step.
- 17 clock pins exceed the clock slew limit at TT (lockup latches and
  registers on long leaf wires), and 17 signal pins the slew limit at SS
  (an output port buffer worst).
- Static IR drop on VDD is 6.2% against 2%, and the bump plan puts VSS
  points beside the VSS straps.
- The top's GDS holds the partition before its ECO: top-final must run
  again on the ECO'd partition, and DRC and LVS with it. ``levels`` passed
  in a run of its own once the partition's run on the ECO'd GDS and the
  present RTL said PASS; it does not compare the partition inside the top's
  GDS.
- Skew across both levels misses at slow (139.7 ps in our own check with
  sign-off's SPEF).
