Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each row gives a failing
case that they could show, its severity, the fix now in the specification,
and the test or run that covers it. Rows R15 to R19 come from a second
reading of the plan, and rows E1 to E5 from a reading of the plan for
release 1.1, which adds spare cells, a metal revision and a metal-only ECO
flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A seek ending on one lane put the next cursor's first probe on the other lane five or six cycles later, so a two-way leapfrog step took more than four cycles and one context peaked near 0.17 to 0.20 probes a cycle.
     - serious
     - The next cursor's first gallop probe (``pos + 1``) needs no target key, so the other lane's arbiter issues it straight from the stage-3 register and the key follows two cycles later.
     - RTL assertion on the probe spacing of a context; bench run ``single`` (probe rate of one context during seeks)
   * - R2
     - Only two lanes served each level of the triangle query and lane 1 carried most probes, capping 12 contexts near 0.167 probes a cycle each.
     - serious
     - The program can place one relation in two lanes, used by even and odd contexts. ``CONTEXTS`` falls back to the largest setting that meets 0.15 if the size-based choice misses it.
     - bench run ``workload``: figure, probes per lane
   * - R3
     - An even/odd result queue in single-port macros met a write and a read in one macro whenever the occupancy was even.
     - serious
     - Results are packed into aligned pairs, both macros are written on even cycles and read on odd ones.
     - bench run ``stall``: one-cycle and long stalls, fill to full, restart, order and rate
   * - R4
     - Surplus units could name tiles that the neighbour could not hold, and circle the ring.
     - serious
     - Units stay with their resident tile, ``ring_in_ready`` needs an idle set and a free context, the receiver requests the tile itself, and a unit is forwarded at most once.
     - bench run ``ring``: tuples and probe total equal the model's
   * - R5
     - An asynchronous ``ctrl_rst_n`` release could leave the unit's divider one ``clk`` cycle off the integrator's.
     - serious
     - Both resets are synchronous to ``clk``; the divider takes its phase from ``ctrl_phase`` at every control reset (see R16).
     - bench run ``reset_ctrl``, released at both phases
   * - R6
     - The divider held in reset stopped ``ctrl_clk``, so control flops never saw their reset and AXI4-Lite outputs were unknown.
     - serious
     - The control reset is held four ``ctrl_clk`` edges after restart and a ``clk``-domain flag forces the AXI4-Lite outputs and ``irq`` low until then.
     - four-state reset check; bench run ``reset_ctrl``
   * - R7
     - A core reset alone with reads in flight corrupted the next tile.
     - serious
     - ``rst_n`` is the ARESETn of the AXI4 read and stream ports.
     - bench run ``reset_core``
   * - R8
     - An SLVERR tile left an engine waiting with its bank set reserved, and nothing could stop a job.
     - serious
     - A bad tile is delivered with ``tw_error`` and dropped, ``BAD_TILE`` and ``irq`` report it, and ``CTRL.abort`` flushes the engines.
     - bench tests ``errors`` and ``abort`` (run ``errors+abort``)
   * - R9
     - A registered ``scan_en`` would sit in a chain itself and no chain could shift.
     - serious
     - ``clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered.
     - scan flush simulation at both levels
   * - R10
     - ``ctrl_clk`` taken from the root of the tree arrived 250 ps before the ``clk`` leaves, which needed about 130 ps of hold padding and broke the skew limit.
     - serious
     - The divider gate is fed from the end of the top's own branch, and a lockup latch sits wherever a chain changes clock.
     - skew script, hold at both corners, hold-buffer share
   * - R11
     - The top's macros faced the partitions' pin windows, leaving only M6 for about 690 signals a partition.
     - serious
     - Staging macros at the south ends and result queues at the north ends of the outer columns, pin windows facing open columns.
     - floorplan check; top global route with no overflow
   * - R12
     - Per-cycle core events sampled on ``ctrl_clk`` were lost or counted twice.
     - moderate
     - Counters on ``clk``, strobes one ``clk`` cycle long, core events held as levels.
     - every bench run checks ``PROBES`` against the model's exact count
   * - R13
     - The result drain was missing from the throughput budget.
     - moderate
     - Stated in the budget: the workload needs more than 7.2 probes per tuple.
     - bench run ``workload`` prints probes per tuple
   * - R14
     - The ``cells`` limits are twice the estimates, so a 40,000-cell partition would pass.
     - moderate
     - No change. The limits are loose because synthesis settings alone move the count by half; the size is held by ``CONTEXTS`` and reported at each synthesis.
     - synthesis cell counts in the run records
   * - R15
     - A job whose last tuple had left long before the job ended could not mark its end on the stream, and an empty job sent no beat at all.
     - serious
     - Every job ends with one end beat (``tlast`` 1, no tuple), queued once every engine has sent its ``res_last`` marker.
     - every bench run checks the end beat; run ``empty``
   * - R16
     - The AXI4-Lite port had neither its clock nor its phase at the boundary, so a control reset of one unit could leave its ``ctrl_clk`` one ``clk`` cycle off the system's control clock.
     - serious
     - New input ``ctrl_phase`` from the system's divider sets the phase of the divider at every control reset; ``ctrl_phase`` and both resets have input budgets.
     - bench run ``reset_ctrl`` at both phases; SDC input delays
   * - R17
     - A control reset alone cleared the query program under running engines.
     - serious
     - The core copies the program at job start, and a control reset aborts a running job.
     - bench run ``reset_ctrl``
   * - R18
     - A start written during or just after a core reset was acknowledged and lost.
     - serious
     - The start is held as a level until the core takes it, and a core reset during a job is reported as ``core_reset``.
     - bench run ``reset_core``: start in the first cycle after release
   * - R19
     - Plain valid/ready across registered partition ports either duplicated or lost beats.
     - serious
     - A beat transfers whenever ``valid`` is 1, and ``ready`` means room for the registered round trip (8 beats).
     - RTL assertions that no receiving queue overflows; bench runs ``stall`` and ``ring``
   * - E1
     - A tied spare scan flop present at stitching stopped the top's stitch script or was chained by the partition's and never clocked; added after stitching, it failed the floorplan check's chain count, the scan flush and the clock tree check.
     - serious
     - Spares go in after stitching under the prefix ``spare_``. Stitching and the chain and clock checks leave out unconnected spares of that prefix and count any that an ECO has connected.
     - floorplan check at placement (CI) and on the final layouts, scan flush of both levels and clock tree check in the release run; self-tests ``floorplan_spare_misnamed``, ``floorplan_spare_removed``, ``floorplan_spare_top``, ``clock_spare_misnamed`` and ``scan-flush-spares-selftest``
   * - E2
     - The metal-revision bits did not survive synthesis: the read mux folded constant bits, tie mapping shared one tie cell, and the open tie of a pair was removed as dead logic.
     - serious
     - Each bit comes from its own kept tie pair in ``ltj_metal_revision``, which the read mux reads. Both cells are dont_touch from synthesis on and placed side by side.
     - metal-revision check on the top's final layout (``make own-checks-top``) and its self-tests; bench read of ``REVISION``
   * - E3
     - A routed ECO moved wires that the ``frozen`` check forbids, because the detailed router reroutes neighbours and clock trunks and the ECO stage of release 1.0 removed and placed fill again. Tap arrivals could drift unjudged.
     - serious
     - The ECO stage routes only its own nets with every other net held as special wiring, and leaves fill alone. The tap report and flat timing join the drill's pass rule.
     - the drill's sign-off with ``frozen`` and ``equiv``, tap report and flat timing at both corners (``make eco-drill``)
   * - E4
     - A drill on a control register at 400 MHz proved only the least constrained case, and flavour swaps, which change base layers, were taken as an ECO tool.
     - moderate
     - Partition clusters at most about 20 um apart with the flop and buffer flavours that the design uses. The drill changes the partition's control path and carries it through new views, the top's sign-off over four instances and flat timing, with the top's metal revision moved to 1 in the same round.
     - the drill's sign-off at both levels and flat timing (``make eco-drill``)
   * - E5
     - ``make signoff`` took 4 h 42 min, and spares add pins to a partition route of 1 h 56 min.
     - moderate
     - The drill is a target of its own, run from the released databases and never part of ``make signoff``. The partition's route hotspot (32 clock gates and their root buffers packed into 7 x 11 um by the tree builder) is fixed at its cause by spreading the gates.
     - the release 1.1 run's time, recorded in runs/
