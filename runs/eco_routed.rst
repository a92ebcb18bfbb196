ECO on the routed database, and the partition's input slew at the top
=====================================================================

Both levels' ECO stages now run ``flow/common/eco_routed.tcl`` on the routed
database of their base run, with the base run's extracted SPEF read on each
corner (settings in ``flow/ltj_engine/eco.mk`` and
``flow/saltpan_ltj/eco.mk``). The partition's old stage made its edits on
the global-routed database, so that any edit cost a second detailed route
of about two hours.

Incremental detailed route: tried and set aside as the first means
-------------------------------------------------------------------

The first version of the new stage destroyed the wires of the nets on
changed cells and ran ``global_route -start_incremental`` /
``-end_incremental`` and ``detailed_route`` on the routed database. Neither
trial stopped on DRT-1231 this time, but neither was cheap:

- Partition (engine 8, one hold buffer, 2 nets without wires, 8 threads):
  the router's first iteration ran over the whole die and ended with 1,102
  violations after about 14 minutes, at 21.6 GB. The second iteration was
  at half when the kernel ended the process for memory, with the release
  clone's first detailed route running beside it.
- Top (top 10, three repair buffers, 6 nets without wires, 4 threads): 706
  violations at 60% of the first iteration after about 25 minutes, at
  20.5 GB. It was stopped for the top 11 run below.

Either would have taken most of an hour and the memory of a full route. The
stage keeps this route as its second pass, for what the first cannot mend.

First pass: Vt flavours of the same size
----------------------------------------

In the kit's LEF the LVT, RVT and SLVT cells of one size differ only in the
Vt layer of their obstruction (``BUFx2_ASAP7_75t_R`` against ``_SL`` was
compared line by line), so a cell can change flavour on a routed database
with every wire left standing. The first pass gives the driver of a net
over the slew limit a faster flavour, and the cells of the worst hold path
at FF a slower one, from the endpoint back, as long as setup stays at least
10 ps or at its slack before the ECO. It is judged on the extracted
parasitics, which a flavour change leaves in place. When it mends
everything, the database is written with no routing and the flow's final
report and GDS steps follow.

Engine 8 with the stage of commit 0b8f48e (``make engine-eco
ENGINE_CORES=8``, 6 minutes and the final steps)::

    eco before: setup WNS 21.3 ps, hold WNS slow 16.4 fast 6.0 ps, slew violators 0
    eco: hold at u_workq/g_entry[3].count_q[7]$_DFF_P_/SI, cell u_tile_port.set_state[0][0]$_SDFFCE_PP0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    eco: hold at u_workq/g_entry[3].count_q[7]$_DFF_P_/SI from 6.0 to 14.5 ps
    eco flavours: setup WNS 21.3 ps, hold WNS slow 19.4 fast 6.4 ps, slew violators 0
    eco: first pass made 1 flavour changes; left: 0 clock pins, 0 slew pins, hold at or over its margin, 0 capacitance violations
    eco: written with no routing

The endpoint is a scan-in pin, so the path is a shift-mode link between two
chain neighbours; its launching flop now is RVT. A second run of the stage
gave a byte-equal database.

Two faults of the first version were found on the way and fixed: the stage
did not set the flow's dont-use list (a script run by the flow's ``run``
target must set it itself), so repair_design on the top used
``HB1xp67`` as a wire buffer; and OpenSTA's fanout violation count crashed
with no fanout limit in the kit, so only capacitance is counted.

repair_design judges a net that it changes on estimated parasitics. On
top 10 the net ``cfg_program[5]`` from ``_28348_`` (``INVx5``, RVT) to the
four partitions has 90 fF of extracted wire and read 326.6 ps at the
driver; repair_design left it, and ``INVx13`` would still read 321 ps at
the partitions' pins. The second pass therefore sizes the drivers of nets
that repair_design leaves over the limit on the extracted parasitics.

The partition's input pins had no slew limit at the top
--------------------------------------------------------

Reading top 10 with its extracted SPEF at SS showed 538 partition input
pins over 250 ps and 346 over 320 ps, the worst ``u_engine1/tw_data[14]`` at
864.9 ps. Neither the flow nor sign-off judged them: ``write_timing_model``
writes no ``max_transition`` on a block's pins, and sign-off read the
partition through those views. Inside the partition each input pin drives
its port buffer over a short wire, so the pin inherits the buffer's limit,
the kit's ``default_max_transition`` of 320 ps at every corner.

``flow/common/pin_limits.tcl`` now writes that limit on each input pin and
bus of the partition's views (460 groups), for the top's flow and sign-off
and in the hand-off models; ``scripts/check_handoff.py`` wants it on every
input, and its bad cases include a model without it. Top 11 is the first
top built on views with the limit.
