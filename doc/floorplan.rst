Floorplan of the join-engine partition
======================================

The partition ``ltj_engine`` is a rectangle 141.264 um wide and 197.10 um
tall. It is drawn in its native orientation as the south-west instance of the
top, so its spine edge is east and its channel edge is north. The eight trie
banks stand in two rows along the south and north edges, the cursor stack sits
at the west edge, and the scheduler, context table, result builder, work queue
and tile port fill the centre. Every signal pin is on the east edge.

The flow is in ``flow/ltj_engine``. The outline, halos and lane channel are
plain variables of its ``config.mk``, and the scripts derive every macro and
pin position from the core and from the macros' own sizes, which they find by
query.

Outline
-------

The outline is set from the routed partition, since the tree, the hold
buffers and the repairs add about 12% to the cell area that synthesis gives.
The figures are those of engine 7 after its ECO, at ``CONTEXTS`` = 8, the
partition's first full pass to GDS.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, routed (engine 7 ECO)
     - 7,173.7 um2
   * - trie banks, 8 x 16.72 x 42.00 um
     - 5,618 um2
   * - cursor stack, 33.25 x 46.80 um
     - 1,556 um2
   * - cells and macros
     - 14,347.7 um2
   * - core at 53% utilization
     - 27,071 um2
   * - core at 1.4:1
     - 139.06 um by 194.68 um

The die adds 1.08 um to the core on every side, so that the rails at the
core's edges and their vias stay inside the outline. We round the die's width
up to a multiple of 0.432 um (8 sites and 9 tracks of M5) and its height to a
multiple of 0.54 um (two rows, so that mirrored copies keep their rows on the
top's grid). That gives a die of 141.264 um by 197.10 um (27,843 um2) and a
core of 139.104 um by 194.94 um (2,576 sites by 722 rows, aspect 1.401). The
routed cells and macros of engine 7 fill 52.9% of that core, inside the
specification's band of 52% to 54%.

The first outline, 136.944 um by 191.70 um, came from the synthesized area
(6,385 um2 of cells after the scan swap) and ended at 56.2% once routed. The
outline must be derived again whenever the routed area moves by more than a
few percent, and it follows ``CONTEXTS``.

Macros
------

Each lane is a facing pair. Bank 0 is mirrored (``MY``) so that its pins face
east, bank 1 is unrotated (``R0``) with its pins west, and the lane logic sits
in the 20 um channel between them. A pair is 16.72 + 20 + 16.72 = 53.44 um
wide. Lanes 0 and 2 take the west half of their rows and lanes 1 and 3 the
east half, so the two pairs of a row occupy 106.9 um from the west edge and
leave a strip of 32.2 um at the east edge for the port registers and for the
wires of the pins beside the north row.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - lane 0 bank 0, lane 2 bank 0
     - MY
     - 1.08
     - 1.104, 153.984
   * - lane 0 bank 1, lane 2 bank 1
     - R0
     - 37.80
     - 1.104, 153.984
   * - lane 1 bank 0, lane 3 bank 0
     - MY
     - 54.54
     - 1.104, 153.984
   * - lane 1 bank 1, lane 3 bank 1
     - R0
     - 91.26
     - 1.104, 153.984
   * - cursor stack
     - MY
     - 1.08
     - 75.12

The positions are lower-left corners after orientation.

- The rows of banks are flush with the core's south and north edges. Their
  origins lie on the 0.048 um M4 pitch, so that the macros' M4 pins sit on
  tracks, and on the site grid in x.
- Bank 1 of lane 0 and bank 0 of lane 1 turn their backs to each other, 20 nm
  apart. Neither edge has pins, and no sliver of rows is left between them.
- The cursor stack is centred on the core's mid-height. Between the rows of
  banks and the stack there are two clear bands of 32 um.
- Macros block M1 to M4. Every lane channel opens onto one of the clear bands,
  and no macro column stands between the centre and a lane, so the lanes reach
  the centre on all four layers.
- Rows are cut 2 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``).
  That leaves 16 um of rows in each lane channel and keeps the dense pin edges
  free for routing. The macros' inputs need about 50 ps of hold at every
  corner, and those buffers go in the first rows beyond the halo.

Pins
----

``clk`` is at the middle of the east edge (y = 98.55 um). The 681 signal
pins lie on M4 in the north half of the east edge, from 99.55 um to
196.10 um, at a pitch of 0.142 um (about three tracks). They are placed in
groups that follow the data flow, from the middle up:

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - test
     - ``scan_in[c]`` and ``scan_out[c]`` in pairs, ``scan_en``, ``test_mode``
   * - tile words of the south lanes
     - ``tw_data[63:0]`` (lane 0), ``tw_data[127:64]`` (lane 1)
   * - tile control
     - ``tw_valid``, ``tw_set``, ``tw_addr``, ``tw_last``, ``tw_error``
   * - centre
     - ``tr_*``, ``wu_*``, ``rst_n``, ``cfg_*``, ``st_*``, ``ring_in_*``,
       ``ring_out_*``, ``res_*``
   * - tile words of the north lanes
     - ``tw_data[191:128]`` (lane 2), ``tw_data[255:192]`` (lane 3)

About 300 pins lie beside the north row of banks, above y = 154.0 um. Their
wires turn down the east strip, which has some 700 vertical tracks on M3 and
500 on M5 beyond the halo, before they run west. The pin script stops the flow if a port has
no place in the order, so a new port is noticed.

Power grid
----------

- M1 and M2 rails under every row (followpins, 18 nm).
- M5 straps across the whole block, also over the macros: pairs of VDD and VSS
  of 0.12 um with 0.072 um between them, at a pitch of 5.4 um. They are the
  block's supply pins, which the top joins from above.
- Vias from M2 to M5 at every crossing of a rail and a strap.
- The macros' supply pins are M4 bars across their whole width, every
  0.768 um. Every strap that crosses a macro drops M4 to M5 vias onto them:
  165 for each net of a bank (three straps) and 366 for each net of the stack
  (six straps).
- Taps every 25 um in each row and at the ends of every row segment, within
  the kit's 30 um rule.

The flow checks after the grid is built that every macro has vias on both of
its supplies and that both nets are connected, and again on the placed design
for every cell. Static IR drop has not been analysed yet.

Placement
---------

Global placement is timing and routability driven at a target density of
0.60. The scan chains are then stitched by location (four chains, one band of
flops each, both ends at the east edge), the design is repaired for slew,
capacitance and fanout, and detailed placement legalizes it. The placed
design is checked for unconstrained endpoints, legal macros and connected
supplies before it is saved.

Clock tree
----------

The tree builder moves every clock gate to the centre of the registers that
it drives and puts the root buffer of the gated tree beside it. The
scheduler's 32 gates (the maximum and the three bound registers of each of
the eight contexts) drive registers that are interleaved bit by bit, so
their groups share one centre and all 32 gates and root buffers land on one
spot. ``clock_gates.tcl`` therefore takes gates that lie closer than 2.7 um
to each other and spreads them on a 2.7 um grid around their common centre,
each with its root buffer on the row above, before timing repair and
legalization. The lanes and the work queue form smaller piles of 8 and 16
gates, which are spread the same way.

Spare cells
-----------

The partition carries spare gates, so that a late fix can be made in metal
alone. They stand in clusters of ten cells on a grid of 20 um over the whole
core. A fix inside the partition has little setup to spend (release 1.0
left +18.0 ps at SS), and at this pitch every row site lies within 10 um of a grid line in x and in y.

.. list-table::
   :header-rows: 1

   * - kind
     - master
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
   * - ``hold``
     - ``HB4xp67_ASAP7_75t_R``
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``

Each master is the most used of its kind in the released netlists of both
levels, in the flavour used most, and the flop is the design's scan flop.

- The grid has as many points as cover the core at the pitch and is
  centred on it, which gives 7 columns and 10 rows over 139.104 by
  194.94 um.
- A cluster takes two adjacent rows over 2.2 um. It goes to the free place
  nearest its grid point, at most 10 um away in x and in y, clear of the
  macros and taps. The rows are already cut at the 2 um macro halos, so no
  cluster sits in a halo. The partition has no placement blockage, and its
  lane channels hold the lanes' logic, so they take spares like the centre.
- A grid point with no free place in reach gets no cluster. Ten of the 70
  points lie on the banks of lanes 0 and 2 or on the cursor stack, which
  leaves 60 clusters and 600 cells, 1.2% of the partition's 49,491 cells at
  global routing of the first run with spares. The farthest row site lies
  20.3 um (x plus y) from a cluster.
- A cluster is named ``spare_x<col>_y<row>``, with two-digit grid column and
  row counted from the south-west corner, and its cells add their kind
  (``spare_x03_y04_nand2``). Every input, the flop's clock, scan enable and
  scan input among them, is tied to the cluster's TIELO on the net
  ``spare_x<col>_y<row>_tie_lo``, and every output is open.
- A tie net carries 18 inputs and at most 15.5 fF. TIELO has no timing arc
  and no capacitance limit in the kit, and the slew at the inputs stays far
  under their limit, so one tie cell serves a cluster. The flow stops if a
  spare pin is ever over a slew or capacitance limit.

The spares go in at the end of the scan stitch hook, after global
placement, so no chain holds them and no clock reaches them. Every spare but
the flop has dont_touch, and so has every tie net. The flop stays free,
because a dont_touch flop stops the clock tree builder (ODB-0370). After the
first detailed placement every spare is FIRM and its place is recorded in
``build/ltj_engine/spares_placed.txt``. Global routing and the final report
stop the flow if a spare has moved, changed its master or orientation, or
lost its status. The ECO stage makes no change on a spare, and stops if its
repair removes or resizes one. The spare list
(instance, master, lower-left corner in um, orientation) is a hand-off view,
``ltj_engine.spares.txt``, checked against the GDS and the netlist.
