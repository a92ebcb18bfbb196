saltpan_ltj: top 11 on partition views with input slew limits
=============================================================

Top 11 is the first top built on partition views that carry
``max_transition`` on every input pin (``runs/eco_routed.rst``), from the
final files of engine 8 after its flavour ECO. It was built with ``make
top-engine-views`` and ``make top-eco NUM_CORES=11`` from the files of
commit 0b8f48e; its ECO ran again on the same routed database with the
stage of commit a1a5c09. All figures below come from that run.

Flow
----

- Placement: the resizer found 148 slew violations, nearly all on nets to
  partition input pins, and inserted 306 buffers in 147 nets. Top 10 had
  left them with up to 864.9 ps at the partitions' pins.
- Global route: no overflow; 34,563 cells, 81.9% of the free area; setup
  +1.6 ps at slow (an ``m_axis_tready`` input path into the merger's output
  counter, which the final route brought to +40.0 ps) and hold +10.0 ps at
  fast in the flow's view.
- Detailed route on 11 threads: 0 violations in 37 min (12,522, 1,387, 834,
  39, 3, 1, 1, 0 by iteration), at 23.3 GB.
- ECO (``make top-eco``), no routing:

  .. code-block:: text

      eco before: setup WNS 19.2 ps, hold WNS slow 18.7 fast -4.3 ps, slew violators 1
      eco: slew at output530/A, driver place9229 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, worst pin of the net 295.4 ps (target 304.0)
      eco shift slow before: setup WNS 4597.4 ps, hold WNS 6.6 ps
      eco shift fast before: setup WNS 4736.2 ps, hold WNS -1.9 ps
      eco shift fast after 16 changes: setup WNS 4736.2 ps, hold WNS -1.9 ps
      eco func slow before: setup WNS 46.3 ps, hold WNS 25.5 ps
      eco func fast before: setup WNS 334.4 ps, hold WNS 10.0 ps
      eco: first pass made 17 flavour changes; left: 0 clock pins, 0 slew pins, hold at or over its margin, 0 capacitance violations
      eco: written with no routing

  The main session's "fast -4.3 ps" is the two-corner view, in which
  ``ctrl_clk`` takes the slow latency; the sessions of one corner are the
  ones that judge hold. The shift-mode session at FF changed 16 launching
  flops from LVT to RVT, for 14 scan links (SI pins) and two address pins
  of a merger SRAM under the 10 ps margin, and left four endpoints short of
  it, all AXI4-Lite address inputs into ``u_csr``:

  .. code-block:: text

      eco: hold at u_csr.aw_word_q[1]$_DFFE_PP_/D from -1.9 to -1.9 ps, short of the margin: no slower flavour left on its data path
      eco: hold at u_csr.aw_word_q[0]$_DFFE_PP_/D from -0.4 to -0.4 ps, short of the margin: no slower flavour left on its data path
      eco: hold at u_csr.read_word[1]$_DFFE_PP_/D from 6.8 to 6.8 ps, short of the margin: no slower flavour left on its data path
      eco: hold at u_csr.read_word[4]$_DFFE_PP_/D from 8.9 to 8.9 ps, short of the margin: no slower flavour left on its data path

  Each path is the port, its input buffer (``BUFx4``, RVT), one ``AO21x1``
  (RVT) and the D pin of a scan flop whose scan enable is 1 in shift. A
  probe on the same database showed that the capture flop as RVT or SLVT
  would gain 1.5 ps, not enough; a smaller input buffer loses 5 to 7 ps.

The ECO's first version judged the top's shift hold with the SDC read
before the SPEF. The port budgets take the register of mean clock arrival
as their reference when the SDC is read, so with no parasitics it chose a
register 45 ps earlier at FF than sign-off's and read +14.1 ps where
sign-off reads -1.9 ps. With the SPEF read first, a probe gave -1.9 ps on
the same path, equal to sign-off to the tenth of a picosecond.

Sign-off of top 11
------------------

``signoff run signoff/saltpan_ltj.toml --record -j 12``, after the
partition's own run on its final GDS (``SIGNOFF PASS ltj_engine: 28
passed``)::

    OPEN  slack        35 of 36 items passed, 74 s
            fail hold/shift/FF: -0.001884 ns (at least 0), s_axil_awaddr[3] to u_csr.aw_word_q[1]$_DFFE_PP_/D; 2 of 17991 endpoints miss, by 0.002317 ns in all
    SIGNOFF OPEN saltpan_ltj (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top 10
     - top 11
   * - setup, SS
     - +31.9 ps
     - +46.3 ps
   * - hold, func, FF
     - +8.7 ps
     - +10.0 ps
   * - hold, shift, FF
     - +3.3 ps
     - -1.9 ps (2 endpoints)
   * - signal slew, SS
     - 3 pins over, 337.1 ps
     - met, with the partition's input pins judged too
   * - clock slew, TT (limit 60 ps)
     - met
     - 58.4 ps
   * - IR drop
     - 1.28% VDD, 1.33% VSS
     - 1.30%
   * - cell area
     - 5,389.7 um2
     - 5,462.0 um2

DRC (320 of 1,599 windows), LVS, routing, gate-level simulation (24 of 24),
equivalence, coverage and mutants (26 of 30, 19 of 20) passed in the same
run. An earlier run on the same layout failed ``levels``, because the
partition's ECO had written its GDS again after the partition's sign-off
run; the partition's run was repeated on the new file.

Flat timing of top 11 with engine 8
-----------------------------------

``make flat-timing`` at both corners, on the final netlists and the flow's
extracted SPEF of both levels:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS
     - hold WNS
     - verdict
   * - slow, func
     - +46.3 ps
     - +11.6 ps (``m_axi_rlast`` into the reader)
     - PASS
   * - slow, shift
     - met
     - -8.2 ps (``s_axil_araddr[3]`` into ``u_csr.read_word[1]``), 3 endpoints, -20.6 ps in all
     - FAIL
   * - fast, func
     - +310.1 ps
     - +6.5 ps (inside a partition, a scan link)
     - PASS
   * - fast, shift
     - met
     - +4.5 ps
     - PASS

Across the partition edge at FF the worst hold is +10.9 ps out of a
partition (``u_engine2/res_data[2]`` into a landing entry of the merger)
and +60.5 ps into one (top 10: +16.6 and +52.3 ps).

The slow shift miss is on the same AXI4-Lite inputs as sign-off's. Its
capture clock (467.0 ps), uncertainty and hold time equal sign-off's at SS;
only the input's reference differs: flat timing reads the budget from the
register of mean arrival over both levels' registers (a partition register
at 364.5 ps), sign-off from the top's own registers (379.3 ps), where the
path has +6.6 ps. The fix is the same for both: delay on these inputs.

Not run on top 11: the incremental route of the ECO's second pass, which
would place a delay cell on each of the four paths.
