Metal-only ECO on a test vehicle
================================

The ECO stage (``flow/common/eco_spares.tcl``, ``make eco-drill``) was
developed before the spare cells of release 1.1 were in a database. Its
vehicle was release 1.0's final layout of each level with spare clusters put
in place of fill and decap cells, by a scratch script that is not part of
the repository:

- Partition: 14 clusters at the 20 um grid points between x = 85 and 141 um
  and y = 85 and 175 um, around the tile port and the output registers,
  each cell on legal sites near its point, nothing else moved and the gaps
  filled again. The tie nets were routed by the stage's own route, with
  every other net held. Six nets ran over a spare's pins and were routed
  again there, since those spares came after the routing.
- Top: 11 clusters at the 25 um grid points of the spine's centre column
  from y = 20 to 140 um, beside the control registers, placed only where no
  M2 wire or V1 via crossed the cell, and their tie nets routed the same way.

Neither vehicle has the metal-revision tie pairs of 1.1, so the top's drill
patch, which moves one of them, was not run. The top took a scratch patch in
their place: the low byte of ``ID`` reads ``CONTEXTS`` + 1, which changes
the read data register's bit 0.

Partition ECO
-------------

The drill's patch (``eco/ltj_engine_drill.patch``) was resynthesized with
the partition's settings in 67 s. Its netlist has 223 cells more than the
release's, from synthesis alone; the patch found the two registers that the
change touches and nothing else:

::

   eco patch: 7994 registers matched, 1 new, 0 only in the database
   eco patch: new register: drop_hold$_SDFF_PN0_
   eco patch: 91 registers with equal values compared by SAT, 0 of them changed
   eco patch: changed: st_drop$_SDFF_PN0_/D
   eco patch: 3 cuts on nets found by their values, 3 proved by SAT
   eco patch: cone of 1 gates from the new netlist, 4 inputs, mapped to 1 INVx1_ASAP7_75t_R, 1 NAND2x1_ASAP7_75t_R, 1 NOR2x1_ASAP7_75t_R

The new register takes its input from the net that fed ``st_drop``'s
register before, which the walk found by its values and SAT proved. Two
registers of ``cfg_program`` that synthesis kept this time and the release
did not drive nothing and were left out, as the flow leaves them out.

All five spares came from one cluster, 0.4 to 8.6 um from the places that
their pins pulled them to. The flop was clocked from the nearest leaf of
``clk`` (2.6 um) and joined the scan chain ahead of the nearest chained
flop, through the cluster's hold buffer. Twelve nets gained or lost a pin
and were routed again: the new ones, the cluster's tie net, the clock leaf,
a scan enable, the reset and the old input net of ``st_drop``.

Not recorded here
-----------------

This record stops at the partition's routing. The vehicles' sign-off
results, the top's vehicle ECO and their run times are not written down
yet, and the drill has not run on a release 1.1 database.
