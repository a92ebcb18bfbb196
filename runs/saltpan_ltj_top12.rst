saltpan_ltj: top 12, shift-mode hold at the inputs
==================================================

Top 11 missed hold in shift mode at FF on two AXI4-Lite address inputs
(``runs/saltpan_ltj_top11.rst``), and flat timing missed it at slow on the
same inputs. Top 12 runs again from the clock tree with the fix below. It
was built with ``make top-engine-views NUM_CORES=6`` and ``make top-eco
NUM_CORES=6`` from the files of commit cdaf8fb, on top 11's placement (the
placement's inputs did not change). Six threads, not the release's eleven,
since the release run of the same commit was building the partition beside
it; its layout is therefore not the release's.

Diagnosis
---------

A probe read top 11's database after the clock tree (``4_cts.odb``) in a
session of the fast corner with the shift SDC and placement parasitics, as
the flow's shift-mode hold repair reads it, and compared the worst path with
sign-off's:

.. list-table::
   :header-rows: 1

   * - s_axil_awaddr[3] to u_csr.aw_word_q[1]/D, FF
     - estimate after the tree
     - sign-off, extracted
   * - budget's reference register (clock arrival)
     - 249.8 ps
     - 243.1 ps
   * - driving cell into the port's wire
     - 21.6 ps
     - 13.9 ps
   * - input buffer ``BUFx4`` (RVT)
     - 28.9 ps
     - 25.3 ps
   * - ``AO21x1`` (RVT)
     - 14.7 ps
     - 14.7 ps
   * - capture clock at the flop
     - 288.6 ps
     - 285.6 ps
   * - slack
     - +13.2 ps
     - -1.9 ps

The flow's repair aims at 10 ps, so it saw nothing to mend; once extracted,
the data came 18.0 ps sooner and the capture clock 3.0 ps sooner. In the
same estimate 13 input paths read under 25 ps, all AXI4-Lite addresses into
``u_csr``.

Fix
---

``constraints/saltpan_ltj.shift.sdc`` takes ``SALTPAN_PORT_HOLD_MARGIN`` on
the inputs' minimum delay, as the partition's functional SDC does. The top's
clock tree stage sets it to 15 ps (``flow/saltpan_ltj/route.mk``); the ECO
and sign-off read 0. The shift-mode repair after the tree then found 52
endpoints (top 11: 36) and added 66 hold buffers (top 11: 50).

Flow
----

- Global route: no overflow, 631,237 um; 24 slew violations repaired with
  23 buffers, 19 hold buffers added in func mode.
- Detailed route on 6 threads: 0 violations in 1 h 9 min (12,967, 1,303,
  775, 20, 0 by iteration), at 21.5 GB.
- ECO, no routing: 18 flavour changes (the same ``output530`` driver to
  SLVT, and 17 shift-mode launching flops from LVT to RVT for scan links
  and merger SRAM addresses under the 10 ps margin).

Results
-------

``signoff run signoff/saltpan_ltj.toml --only slack,clocks,electrical,ir
-j 6``, with the pending row of top 11 still listed::

    PASS  electrical   13 of 13 items passed, 121 s
    FAIL  slack        36 of 37 items passed, 122 s
            fail pending/hold/shift/FF: nothing fails under the pending row saltpan_ltj:slack:hold/shift/FF: remove the row
    PASS  clocks       13 of 13 items passed, 301 s
    PASS  ir           2 of 2 items passed, 510 s
    figures: period_ns=1.25 setup_slack_ns=0.033402 hold_slack_ns=0.010024

The row was removed in the next commit.

.. list-table::
   :header-rows: 1

   * - figure
     - top 11
     - top 12
   * - setup, SS
     - +46.3 ps
     - +33.4 ps
   * - hold, FF, func
     - +10.0 ps
     - +10.0 ps
   * - hold, FF, shift
     - -1.9 ps (2 endpoints)
     - +10.0 ps
   * - flat timing, slow shift hold
     - -8.2 ps
     - +14.8 ps
   * - flat timing, slow func hold
     - +11.6 ps
     - +14.2 ps
   * - flat timing, fast func and shift hold
     - +6.5 and +4.5 ps
     - +6.5 and +6.5 ps
   * - flat timing, worst hold at FF out of a partition
     - +10.9 ps
     - +12.2 ps

Setup at SS fell by 12.9 ps, to ``u_clkgen.ctrl_ready`` into
``u_dispatch.tile_base[14]`` in flat timing; that path was not compared with
top 11's. Own checks and the whole
sign-off were not run on top 12: the release run builds the top again from
the same files on 11 threads, and those are its figures
(``runs/release.rst``).
