Saltpan-LTJ interface
=====================

This note gives what is seen at the ports and registers of ``saltpan_ltj`` and at
the partition ports of ``ltj_engine``. The algorithm that decides which tuples a
job emits and how many probes it takes is in the specification (the plan,
sections Join algorithm and Probe count). All times are in cycles of ``clk``
unless a register or port is on ``ctrl_clk``.

Data formats
------------

Tile
~~~~

A tile is 8 KiB at an 8 KiB aligned address: 256 words of 256 bits, word ``i``
at byte offset ``32 * i``. Word ``i`` holds node ``i`` of each of the four
lanes, lane ``l`` in bits ``64*l+63 .. 64*l``.

.. list-table:: Node (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``key``
     - key of the node, unsigned
   * - 47:32
     - ``child_start``
     - index of the first child in the same lane
   * - 63:48
     - ``child_count``
     - number of children

Node 0 of each lane is the lane's root: its ``key`` is ignored and its child
range is the first trie level of the relation held in that lane. Inside a
child range node 0 is an ordinary node, and its ``key`` counts. The children
of one node are consecutive and sorted by strictly increasing key. A child
range is empty when ``child_count`` is 0 or when ``child_start +
child_count`` exceeds 256; the engine then treats the node as having no
children.

Work unit
~~~~~~~~~

.. list-table:: Work unit (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - ``tile``
     - tile index within the job
   * - 31:24
     - ``start``
     - first root node of the leader lane (range units)
   * - 40:32
     - ``count``
     - number of root nodes, 1 to 256 (range units)
   * - 60:41
     - reserved
     - written 0, ignored
   * - 61
     - ``forwarded``
     - the unit has crossed the ring once
   * - 63:62
     - ``kind``
     - 0 range unit, 1 whole tile, 2 no tile left, 3 reserved (ignored)

Result tuple
~~~~~~~~~~~~

A tuple carries the bound key of level ``v`` in bits ``32*v+31 .. 32*v`` of
the 128-bit word. Bits of levels beyond the query's last level are 0.

Top level ports
---------------

Every port is synchronous to ``clk`` except the AXI4-Lite port and ``irq``,
which are synchronous to ``ctrl_clk``. ``rst_n`` is the ARESETn of the AXI4
read port and of the stream port.

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 800 MHz; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``ctrl_rst_n``
     - in
     - control reset, active low, synchronous to ``clk``
   * - ``ctrl_phase``
     - in
     - high in every ``clk`` cycle that ends with a rising edge of the system's 400 MHz control clock
   * - ``test_mode``
     - in
     - 1 in scan shift and capture, 0 in functional use
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chain ends of the top level; each partition has four more chains of its own, reached through the top

.. list-table:: AXI4 read master (``clk``, west edge)
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``m_axi_arid[3:0]``
     - out
     - bit 0 selects the half of the tile, bit 1 the staging buffer, bits 3:2 are 0
   * - ``m_axi_araddr[39:0]``
     - out
     - ``tile_base + 8192 * tile + 4096 * half``
   * - ``m_axi_arlen[7:0]``
     - out
     - always 127 (128 beats)
   * - ``m_axi_arsize[2:0]``
     - out
     - always 5 (32 bytes)
   * - ``m_axi_arburst[1:0]``
     - out
     - always 1 (INCR)
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - address handshake
   * - ``m_axi_rid[3:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - in
     - read data; beats of different IDs may interleave
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - data handshake

The reader keeps at most four bursts outstanding, one for each ID in use.
When several bursts wait to be issued, the lowest ID goes first. Any
beat with ``rresp`` of SLVERR (2) or DECERR (3) marks its tile bad. The reader
accepts every beat of a burst that it has issued, also after an abort.

.. list-table:: AXI4-Stream results (``clk``, east edge)
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``m_axis_tdata[127:0]``
     - out
     - result tuple
   * - ``m_axis_tid[1:0]``
     - out
     - job number modulo 4: every job start counts, an empty or aborted job too, from 0 at the first start after ``rst_n``; ``ctrl_rst_n`` leaves the count alone
   * - ``m_axis_tlast``
     - out
     - 1 only on the end beat of a job
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - handshake

Every job, an empty or aborted one too, ends with exactly one end beat:
``tlast`` 1 and ``tdata`` 0. The end beat carries no tuple, and every beat
with ``tlast`` 0 carries one. The end beat follows every tuple of the job,
and every beat of a job carries the job's ``tid``.

.. list-table:: AXI4-Lite slave (``ctrl_clk``, south edge)
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - read data
   * - ``irq``
     - out
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero

The slave handles one write and one read at a time, and the two channels
run independently. A write takes its address and data in the same or in
different cycles, and it takes effect when both have been taken. Every
access gets OKAY. Unmapped addresses read 0, and writes to them and to RO
registers are ignored. ``s_axil_wstrb`` is ignored (every write is a whole
word), and so are address bits 1:0.

A read whose address handshake comes after the response of a write
(``s_axil_bvalid`` and ``s_axil_bready`` both 1) returns the written value.
A read whose address handshake comes while a write to the same register is
still in progress may return the old or the new value, and that order is
free.

Control registers
-----------------

Offsets are bytes. RW registers reset to 0 on ``ctrl_rst_n`` unless stated.
Bits that the table does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x4C544A, [7:0] contexts per engine
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``start``, [1] ``abort``; writing 1 requests, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``busy``, [1] ``done``, [2] ``bad_tile``, [3] ``aborted``, [4] ``core_reset``, [5] ``start_pending``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``done``, [1] ``bad_tile``, [2] ``aborted``, [3] ``core_reset``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - [3:0], as ``IRQ_STATUS``
   * - 0x014
     - ``TILE_BASE_LO``
     - RW
     - [31:13] address bits 31:13; [12:0] read 0
   * - 0x018
     - ``TILE_BASE_HI``
     - RW
     - [7:0] address bits 39:32
   * - 0x01C
     - ``TILE_COUNT``
     - RW
     - [23:0] tiles in the job
   * - 0x020
     - ``PROGRAM``
     - RW
     - [1:0] levels minus 1; [7:4], [11:8], [15:12], [19:16] lane masks of levels 0 to 3; [27:20] lane substitution for odd contexts, two bits per lane
   * - 0x024
     - ``SPLIT``
     - RW
     - [8:0] root nodes per work unit; 0 reads back 0 and acts as 1; values over 256 act as 256
   * - 0x028
     - ``BAD_TILE``
     - RO
     - [31] valid, [23:0] first bad tile of the last job
   * - 0x02C
     - ``REVISION``
     - RO
     - [31:16] block ID 0x4C54, [15:8] RTL revision 0x12 ([15:12] major 1, [11:8] minor 2), [7:0] metal revision
   * - 0x030, 0x034
     - ``CYCLES_LO``, ``CYCLES_HI``
     - RO
     - ``clk`` cycles of the current or last job
   * - 0x040 + 16 e, + 4
     - ``PROBES_LO``, ``PROBES_HI``
     - RO
     - probes issued by engine ``e`` in the current or last job
   * - 0x048 + 16 e, + 4
     - ``TUPLES_LO``, ``TUPLES_HI``
     - RO
     - tuples of engine ``e`` taken into the result queue in the current or last job

``PROGRAM`` bits [21:20] name the lane that odd-numbered contexts use in
place of lane 0, [23:22] in place of lane 1, and so on. The reset value makes
every lane stand for itself only after software writes it: write ``0xE4``
shifted left by 20 (``0x0E400000``) for no substitution. The lanes that
odd-numbered contexts use in place of the lanes of the masks must all
differ, and every level in use must have a non-zero mask. Other programs
are forbidden.

``REVISION`` reads 0x4C541200 in release 1.2. Its metal revision changes
only when the part is changed in its metal layers alone, and the other
fields then keep their values.

The counters count on ``clk``, are cleared when a job starts and on
``rst_n``, and keep their value after the job ends. Software cannot write
them. A read of a ``_LO`` word returns the low half and copies the high half
of the same counter, taken in the same ``clk`` cycle, into a holding
register, which a following read of the matching ``_HI`` word returns. A
``_LO`` and ``_HI`` pair read in that order is therefore one 64-bit value
that the counter held, also when a carry into the high half falls between
the two reads. A ``_HI`` read after a ``_LO`` read of another counter returns
that other counter's high half, and one with no ``_LO`` read since
``ctrl_rst_n`` returns 0. Reading while the counter counts is allowed
and gives a value that the counter held in some ``clk`` cycle between the
address handshake and the data of the ``_LO`` read.

``CYCLES`` counts every ``clk`` cycle from the one after the core takes the
start to the one in which the job ends, the drain of an abort included.
In the cycle in which a start is taken, the clear wins over any count.

Job control
~~~~~~~~~~~

A write of 1 to ``CTRL.start`` sets ``STATUS.start_pending``. The request is
held until the core takes it, which the core does when it is out of reset and
no job is running. The core then copies ``TILE_BASE``, ``TILE_COUNT``,
``PROGRAM`` and ``SPLIT`` into its own registers, clears the counters, sets
``busy`` and clears ``start_pending``, ``done``, ``bad_tile``, ``aborted``
and ``core_reset``. Writes to these registers during a job change the next
job only. A start written while a job runs waits for that job to end and for
its end beat to leave the stream port.

A job ends when every tile has been searched or dropped and every engine is
idle. ``busy`` then falls, ``done`` and ``IRQ_STATUS.done`` are set and the end
beat is queued behind the job's tuples. ``done`` does not wait for the stream
to drain.

A tile with an error beat is dropped: its tuples are not searched, ``bad_tile``
and ``IRQ_STATUS.bad_tile`` are set, and ``BAD_TILE`` holds the first such
tile of the job. The job goes on with the other tiles.

A write of 1 to ``CTRL.abort`` while ``busy`` stops the job: the dispatcher
hands out no more tiles, the engines discard their contexts, work units and
unsent results, outstanding read bursts are drained, and the job then ends
with ``aborted`` set instead of ``done``. Tuples that have reached the
result queue are still sent, then the end beat. An abort with no job running
is ignored, also while the core waits for the previous end beat to leave or
while a start is pending.

Requests that meet
~~~~~~~~~~~~~~~~~~

Where two requests meet on one register or on the job, the outcome is as
follows. The core acts on control requests only at ``ctrl_clk`` edges.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - ``CTRL.start`` written while ``start_pending`` is 1
     - merged with the pending start (one job), unless the core takes the pending start in the same ``ctrl_clk`` cycle; the new start then stays pending and starts another job
   * - ``start`` and ``abort`` in one write
     - a running job is aborted and the new one starts after its end beat has left; with no job running the abort is ignored and the job starts
   * - ``CTRL.abort`` in the cycle in which the job ends
     - the job ends with ``done``, and the abort is ignored
   * - a write to ``TILE_BASE``, ``TILE_COUNT``, ``PROGRAM`` or ``SPLIT`` and the core taking the start
     - writes completed before the write of ``start`` always apply to that job, and writes during a job apply to the next one only; a write that completes while ``start_pending`` is 1 applies to the pending job or to the next one, in a free order
   * - a write of 1 to an ``IRQ_STATUS`` bit and the event that sets it, in one cycle
     - the bit stays set
   * - an event of a job and the start of the next
     - never in one cycle, because the events of a job reach ``STATUS`` before the next start can be taken; the start's clear of ``done``, ``bad_tile``, ``aborted`` and ``core_reset`` never hides one of them
   * - two bad tiles in one job
     - ``BAD_TILE`` keeps the first one in the order in which the staging buffers drain, which need not be the order of tile indices; ``bad_tile`` and ``IRQ_STATUS.bad_tile`` are set for each
   * - a counter increment and the clear at a start
     - the clear wins
   * - a core reset (``rst_n`` alone) and the end of a job
     - exactly one of ``core_reset`` (the job was still busy when the reset reached the core) and ``done`` or ``aborted`` (it had ended), in ``STATUS`` and in ``IRQ_STATUS``

``irq`` is registered. It follows ``IRQ_STATUS`` at the same ``ctrl_clk``
edge, and a write to ``IRQ_ENABLE`` one edge later.

Resets
------

Both resets are synchronous to ``clk`` and are sampled at every rising edge.

``rst_n`` low for at least 8 cycles resets the core: the engines, the
reader, the dispatcher, the merger, the result queue and the counters. The
stream port and the AXI4 read port are reset with it: ``m_axis_tvalid``,
``m_axi_arvalid`` and ``m_axi_rready`` are 0 from the first ``clk`` edge at
which ``rst_n`` is low until 3 cycles after it rises, and the fabric ports,
reset by the same ``rst_n``, ignore the cycle before that edge. A job that
was running is lost: the control side sets ``core_reset`` and
``IRQ_STATUS.core_reset``, clears ``busy``, and sends no end beat for that
job. Tuples and an end beat still in the result queue are discarded, also
those of a job that had already ended; ``core_reset`` is set only when a job
was busy. A job that ended before the core reset still reports ``done`` or
``aborted``, and ``bad_tile`` if one of its tiles was dropped, also when the
event had not yet reached ``STATUS``. ``BAD_TILE`` reads 0 afterwards, while
``STATUS.bad_tile`` keeps its value. A pending start waits and is taken once
the core is out of reset. The control registers, the divider and the
AXI4-Lite port keep running.

``ctrl_rst_n`` low for at least 8 cycles resets the control domain. While it
is low ``ctrl_clk`` is stopped. After it rises the divider starts at the
phase that ``ctrl_phase`` gives, so that ``ctrl_clk`` rises together with the
system's control clock, and the control registers are held in reset for
four more ``ctrl_clk`` edges. ``ctrl_rst_n`` is the ARESETn of the AXI4-Lite
port. From the first edge of the system's control clock at which
``ctrl_rst_n`` is low until then,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
``s_axil_rvalid`` and ``irq`` are 0. A transfer in progress when the reset
arrives is abandoned by both sides, as at any AXI reset, and a transfer that
the master starts after the release waits for the ready outputs. A job that was running is aborted, as by ``CTRL.abort``, and
its end beat is sent. A control reset alone never changes the copy of the
job's program in the core. After reset, ``STATUS.busy`` shows the core's
state, so software can tell that the aborted job has not ended yet.
``ctrl_rst_n`` clears ``done``, ``bad_tile``, ``aborted``, ``core_reset``
and ``start_pending`` of ``STATUS`` and every bit of ``IRQ_STATUS``, and
keeps ``BAD_TILE``. A start still pending is dropped. The event of a job
that ends while ``ctrl_rst_n`` is low is shown after it.

With both resets low together, or ``rst_n`` low before the control registers
leave reset after ``ctrl_rst_n``, whether ``core_reset`` is set afterwards is
free, and so is whether an event not yet shown in ``STATUS`` is kept.

After scan shift both resets must be applied before functional use.

Partition ports of ``ltj_engine``
---------------------------------

Every functional port is registered inside the partition. ``clk``,
``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered.
``rst_n`` is registered like any input and must be synchronous to ``clk``.

Transfers with registered ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair ``X_valid``/``X_ready`` below follows one rule, in both directions
and at both levels:

- A beat is transferred in every cycle in which ``X_valid`` is 1 at the
  receiver. The receiver never refuses a beat.
- ``X_ready`` is permission to send. The sender may raise ``X_valid`` in a
  cycle only if the last ``X_ready`` that it has registered is 1.
- The receiver holds ``X_ready`` at 0 while it has room for fewer than 8 more
  beats, counting every beat already sent to it. Between the partition
  registers, the top adds at most one register stage in each direction, so a
  round trip is at most 7 cycles and no beat is ever lost.

``tw_*`` has no ready: an engine takes a tile word in every cycle in which
``tw_valid`` is 1.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - clock; reset, active low
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan
   * - ``tw_valid``, ``tw_set``, ``tw_addr[7:0]``, ``tw_data[255:0]``, ``tw_last``, ``tw_error``
     - in
     - tile write: word ``tw_addr`` of bank set ``tw_set``; ``tw_last`` on word 255; ``tw_error`` with ``tw_last`` drops the tile
   * - ``tr_valid``, ``tr_ready``, ``tr_tile[23:0]``, ``tr_set``
     - out, in, out, out
     - tile request for bank set ``tr_set``; ``tr_tile`` all ones asks for the next tile of the job
   * - ``wu_valid``, ``wu_ready``, ``wu_data[63:0]``
     - in, out, in
     - dispatcher's answer to a request for the next tile (kind 1 or 2)
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[63:0]``
     - in, out, in
     - work units from the previous engine of the ring
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[63:0]``
     - out, in, out
     - work units to the next engine of the ring
   * - ``res_valid``, ``res_ready``, ``res_data[127:0]``, ``res_last``
     - out, in, out, out
     - results; ``res_last`` 1 marks the engine's end-of-job beat, which carries no tuple
   * - ``cfg_engine[1:0]``
     - in
     - engine number, constant
   * - ``cfg_program[27:0]``, ``cfg_split[8:0]``
     - in
     - the job's copy of ``PROGRAM`` and ``SPLIT``, constant while ``cfg_run`` is 1
   * - ``cfg_run``
     - in
     - 1 while a job runs
   * - ``cfg_abort``
     - in
     - 1 from an abort until every engine is idle; it falls in the cycle in which ``cfg_run`` falls, when the aborted job ends
   * - ``st_idle``
     - out
     - no context busy, no unit queued, no tile request or load outstanding, no result held
   * - ``st_probes[2:0]``
     - out
     - probes issued in this cycle, 0 to 4
   * - ``st_drop``
     - out
     - 1 for one cycle when a bad tile is dropped

Tile requests and loads
~~~~~~~~~~~~~~~~~~~~~~~

An engine has at most one tile request outstanding. While ``cfg_run`` is 1
and ``cfg_abort`` is 0, an engine with an idle bank set:

1. requests the tile of the oldest queued range unit whose tile is not
   resident and not being loaded, with ``tr_tile`` set to that tile, or else
2. asks for the next tile of the job (``tr_tile`` all ones), unless the
   dispatcher has answered "no tile left" (kind 2) since ``cfg_run`` rose.

The dispatcher answers a request for the next tile with one ``wu_*`` beat:
kind 1 names the tile that it assigns, kind 2 says that none is left. It
answers before the first ``tw_*`` word of that tile. A request for a named
tile gets no ``wu_*`` beat. Every request is answered by a tile load into the
set that it names, except one answered by kind 2. Next-tile requests receive
the job's tiles in increasing index order, each tile exactly once unless
the job is aborted.

The dispatcher keeps the requests of each engine in order and serves at most
one request every two cycles, in round-robin order of engine number. The
search starts at the engine after the one served last. It passes over an
engine whose oldest request cannot be served yet. A named request needs a
free staging buffer. A next-tile request needs the engine's ``wu_ready`` and
either a free staging buffer or no tile left. When the oldest requests of
several engines name the same tile at the moment the dispatcher picks one of
them, one load serves them all, each into the set that its request names.
Otherwise every named request has a load of its own, so a tile can be read
from memory more than once in a job. Which of two engines that need one tile
receives it first is free.

A load reads the tile into one of the two staging buffers, as two bursts.
The tile write bus carries one tile at a time, as 256 words in 256
consecutive cycles with ``tw_addr`` from 0 to 255 and ``tw_valid`` of every
engine that the load serves. An abort can cut a tile short on the bus.
Tiles go out in the order in which both their bursts complete, and the two
buffers take turns when both are complete, so the order of tiles on the bus
need not be the order of the requests.

When the last word of a tile arrives without ``tw_error``, the tile is
resident. An engine that asked for the next tile splits the leader lane's
root range into range units of ``SPLIT`` nodes, the last one shorter, in
increasing order of ``start``. When it arrives with ``tw_error``, the set
becomes idle, every queued unit of that tile is discarded and ``st_drop``
pulses.

A bank set becomes idle again when no context and no queued unit uses its
tile.

Work units and the ring
~~~~~~~~~~~~~~~~~~~~~~~

The ring runs from engine ``e`` to engine ``(e + 1) mod 4``: the top joins
``ring_out_*`` of each engine to ``ring_in_*`` of the next.

Local units and ring units meet in one queue of each engine. A context that
is free takes the oldest queued range unit whose tile is resident, local
units and ring units in the order of their arrival. The units of a split
tile count as arriving together, in the cycle in which the tile's last word
arrives, and they are taken in increasing order of ``start``. When two split
tiles are queued, the units of the older one go first. A ring unit and a
split tile that arrive in the same cycle are queued ring unit first. A ring
unit whose tile is not resident does not hold back younger units whose tile
is.

An engine forwards a queued range unit to the next engine only when all of
these hold: ``cfg_run`` is 1, ``cfg_abort`` is 0, ``ring_out_ready`` is 1,
the unit is not marked ``forwarded``, no context of this engine is free, and
at least two units are queued. The forwarded copy has ``forwarded`` set and
the unit leaves this engine. Only units of the engine's own split tiles are
eligible, and the next unit of the oldest split tile goes first. A unit is
never forwarded twice. Because a unit is forwarded only while no context is
free and taken only by a free context, one unit is never both taken and
forwarded.

An engine raises ``ring_in_ready`` only while ``cfg_run`` is 1, ``cfg_abort``
is 0, and it has an idle bank set, a free context and room for 8 more units.
A unit that arrives anyway waits until its tile can be loaded. A ring unit
whose tile this engine holds or is loading joins that bank set and causes no
request. A ring beat whose ``kind`` is not 0 is ignored.

During ``cfg_abort`` an engine discards its contexts, queued units, ring
input and results, ignores ``tw_*`` words, makes both sets idle, forwards
nothing and requests nothing.

Results
~~~~~~~

A context that matches at the last level sends its tuple to the engine's
result queue, one tuple a cycle. When several contexts wait to send, the
lowest-numbered context goes first. The tuples of one work unit leave in the
order in which the search finds them. The order between the tuples of
different work units is free, because which context runs a unit is not
fixed. When ``cfg_run`` falls, the engine sends one beat with ``res_last`` 1
behind its last tuple.

The merger keeps the beats of each engine in arrival order and takes one beat
a cycle, in round-robin order of engine number. The search starts at the
engine after the one taken last, and passes over engines with no beat
waiting. A tuple is taken only while the result queue (512 tuples) has room,
and a ``res_last`` beat is taken also when it is full, since it is not
queued. After its ``res_last`` beat, an engine's further beats wait until the
job's end beat is queued. With the stream held from the start of a job,
the merger takes 517 tuples: 512 in the queue and 5 between the queue and
the port. The merger queues the end beat, in a cycle in
which it takes nothing else, once it has taken the ``res_last`` beat of
every engine and the queue has room. Tuples of one engine keep their order,
and the order between engines is free. The stream does not say which engine
found a tuple. The result queue can take one result and send one result in
every cycle whatever its occupancy, so it never holds the stream below one
beat a cycle.

Status
~~~~~~

``st_probes`` counts every bank read that a lane issues for a context, in the
cycle in which the lane drives the bank address. The top adds these into
``PROBES``. ``TUPLES`` counts tuples as the merger takes them.
