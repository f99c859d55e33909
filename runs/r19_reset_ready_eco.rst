r19: release 1.2 ECO, port ready closed while the port logic is in reset
=========================================================================

After an ``rst_n`` pulse that the core reset synchroniser samples at one
edge only, ``core_reset_early`` is 1 for one cycle and ``port_reset`` for the
next. In that second cycle release 1.1 drives ``req{p}_ready`` from
``ready & !rst_early``, which can already be 1, so a request transfers into a
port in reset and is lost without a result. Release 1.1 asked the top for a
minimum ``rst_n`` width of three ``clk`` cycles instead. This run is the
functional ECO that removes that condition, on the release 1.1 final
database (``eco/reset_ready.tcl``, ``make eco-1.2``), in the working
checkout at commit ``705b220``.

Fix
---

The RTL now writes ``req_ready = ready & !rst_early & !rst`` in
``lpm_port``. Every port reset register is a scan flop that keeps its
inverse on ``QN``, so one AND2 of the existing ready term and that ``QN``
gives the new function. The script follows each ``req{p}_ready`` port back
through buffers to the gate that forms the ready term, moves that gate onto
a new net, and lets the AND2 drive the old net, so the port and the accept
logic behind it both see the gated term. The gates are placed over their
drivers and moved into the nearest free sites by the incremental placement,
with every cell of release 1.1 held. The report
(``build/eco_1_2/reports/reset_ready_eco.rpt``)::

    req0_ready: formed by rebuffer65552 (INVx3_ASAP7_75t_L) on net72196, port path req0_ready <- output72196 net72196
    req2_ready: formed by _118769_ (NOR2x1_ASAP7_75t_R) on net36156, port path req2_ready <- output72198 net72198 <- rebuffer36156 net36156
    routed: overflow 0.0 edges 0 violations 0 setup 12.0980224609375 hold 13.02166748046875 tns 0.0
    added: req0_ready_reset_gate (AND2x2_ASAP7_75t_R) at 42.336 184.950 um
    after: req0_ready setup slack 92.9 ps
    limits over after the change: 0
    cells of release 1.1: 0 moved, 0 resized, 0 removed; 4 cells added; router markers left 0

Setup and hold kept their margins, so no repair ran. The final stage's
report gives setup +12.0 ps and hold +13.0 ps, against +13.0 ps and +13.0 ps
for release 1.1's final database rebuilt in the same checkout. The comparison of the
two final DEFs (``checks/def_changes.py``, fill left out) names every
change:

- Cells added: ``req0_ready_reset_gate`` to ``req3_ready_reset_gate``
  (AND2x2_ASAP7_75t_R). None resized, moved or removed.
- Nets added: ``req0_ready_ungated`` to ``req3_ready_ungated``.
- Nets rerouted: ``net72196``, ``net72197``, ``net36156``, ``net36158``
  (the ready terms) and ``_017865_`` to ``_017868_`` (the port reset
  inverses). VDD and VSS gained the gates' pins.

The ECO's result is the same on a second run (final DEF SHA-1
``e761bdafa6b45e4c5fba9e018e21856c99fa9f1c`` both times).

Before the change, ``make layout`` and ``make eco`` of commit ``3839881``
from an empty ``build/`` gave release 1.0's final DEF
(``714eb58431d784c7f60c3216b23c8e7d10a59e25``, as in run r15) and release
1.1's (``4227af241a35a588236c170b606caec91ba76f89``, the hash that release
1.1 is now held to). Release 1.0's RTL, testbench and ``design.json`` now
come back from generated patches (``eco/release_1_0``, written by
``eco/release_patches.sh`` from commit ``3839881``), and the copies are
equal to that commit's files. Synthesis of the restored RTL gives a netlist
byte for byte equal to release 1.0's (SHA-1 ``fcc6bc80...``).
Synthesis of the release 1.2 RTL gives 93,927 cells against 93,734, with the
same 21,886 registers; the ECO netlist is compared with it.

Checks
------

- Equivalence of the routed 1.2 netlist with the 1.2 RTL
  (``make eco-1.2-equiv``): equivalent, in 0.4 minutes.
- ``make eco-1.2-reserved-coupling``: every case met (table).
- Layout reports: trunk 96.9% on M6 and M7, 0 shapes on the 2,745
  reserved tracks, 0% SLVT, port registers within 8.4 ps of their clock's
  mean.
- ``make eco-1.2-scan-shift``: 16 passed, 0 failed.
- ``make eco-1.2-check-views``: pass in both modes at SS and FF.
- ``make sync-delay`` passes, and ``make sync-delay-bad`` fails on release
  1.1's port as it must.
- The restored release 1.0 copies under the release 1.0 and 1.1
  configurations (``--only design,bench``): pass.
- Sign-off of the 1.2 configuration, ``--only
  frozen,equiv,rtl,slack,electrical,crossings``: all pass (setup +18.4 ps,
  hold +12.8 ps). ``--only design,bench,coverage,mutants --seed 3``: all
  pass, with two survivors in control logic (below).

.. list-table:: Reserved-track cases, setup and hold worst slack in ps and pins over their slew limit
   :header-rows: 1

   * - Case
     - Release 1.1 (r18)
     - Release 1.2 (r19)
   * - normal (empty tracks)
     - +16.8 / +13.0 / 0
     - +15.8 / +13.0 / 0
   * - filled (top wires, couplings once)
     - +10.6 / +10.5 / 0
     - +9.6 / +10.5 / 0
   * - filled_x2 (twice on signals)
     - +10.6 / +10.5 / 0
     - +9.6 / +10.5 / 0
   * - filled_x0 (not counted)
     - +17.4 / +13.1 / 0
     - +16.4 / +13.1 / 0
   * - clock_x2 (twice on every net)
     - +2.1 / +5.8 / 0
     - +2.1 / +5.8 / 0
   * - crossing_x2 (M6 crossings twice too)
     - +1.8 / +6.3 / 0
     - +1.8 / +6.3 / 0

Setup with empty tracks lost 1.0 ps. The worst path ends at
``u_port0.credit[0]``, whose accept term now passes the new gate.

The testbench
-------------

``core_reset`` now ends with 45 ``rst_n`` pulses of 0.3 to 4.3 ``clk``
cycles, falling at five phases of the clock, with a request offered on every
port in every cycle. They are sampled at 0 to 5 edges, and the run fails if a
count from 0 to 4 is missing. At every edge it fails a request that
transfers from the fifth edge after the fall to the fifth after the rise,
and it checks that the first request after each reset returns its tag and
status after 22 cycles. On release 1.1's ``lpm_port.v`` the run fails::

    [26782000 ps] cycle 30784 ERROR port 0: req_ready during core reset (5 edges after rst_n fell)
    [26782000 ps] cycle 30784 ERROR port 0: request into a port in reset, edge 5 after rst_n fell, 4 after it rose

The synchroniser delay bench (``checks/sync_delay_tb.sv``) holds the first
stage of the ``rst_n``, ``presetn``, request toggle, answer toggle and
core-reset-seen synchronisers at their old value for one more edge at every
change and runs ``core_reset``, ``apb_reset`` and ``table_error``. It showed
that a late APB answer after ``presetn`` falls can show ``pready`` at three
edges, not two as the Interface stated, and that its ``prdata`` is the read's
data or 0 where ``pwrite`` was already 1. The Interface now says so.

Not closed
----------

- The mutant draw of ``--seed 3`` left two survivors in control logic:
  ``u_apb.start`` inverted as the load condition of ``u_cdc.held_op`` and of
  ``u_cdc.held_data``. The held registers then load in every cycle but the
  start, and the value they hold when the core captures them is the same as
  long as the master keeps the bus stable from the setup phase through the
  access, as APB requires. No test was found that shows them without
  breaking the protocol.
- A first stage that resolves so late that it loses a one-edge pulse is not
  modelled. Such a pulse then does not reset the core.
- The first request after a reset always meets invalid root pointers, so
  its walk ends at level 0 with status 1.
- A mutant that drops ``rst_early`` from the ready term only lets a request
  transfer at the fourth edge after the fall, which the Interface allows,
  so the bench cannot see it.
