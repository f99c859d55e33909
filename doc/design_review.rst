=========================
Harare-LPM Design Review
=========================

The plan of Harare-LPM was reviewed against its requirements before design
work, by working concrete cases through it: floorplan areas and pin counts,
timing budgets across the boundary and the corners, the clock and power plans,
and the design's own hazards. Each finding below gives the failing case, its
severity, the fix made to the plan or the reason for none, and the test or run
that covers it. Test names are the testbench runs listed in the Harare-LPM
Specification, section Verification.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Walks that ended early took a separate fixed path to level 4. A
       full-depth walk delayed twice, an ended walk delayed once and a walk
       without conflicts could reach one port's reorder buffer at the same
       edge. Three writes met two write ports, a result was lost, and the port
       stalled once its 32 slots filled.
     - serious
     - An ended walk keeps its place in its lane and passes each later level
       beside the banks with its lane's issue slot and credit. Every level and
       the reorder buffer see at most two walks per lane a cycle.
     - ``mixed``, and an assertion that a lane never receives more than two
       walks a cycle
   * - R2
     - Four saturated ports on one VRF all read one level-0 array in one
       bank, which gives one lookup a cycle against 3.5.
     - serious
     - No change. The 3.5 figure holds for even placement, the block follows
       the bank field, and a single-port SRAM reads once a cycle. The limit is
       stated in the Harare-LPM Interface for the control plane.
     - ``hotbank``, and ``workload`` with arrays spread over the banks
   * - R3
     - ``BANKS`` = 9, the nearest to 80,000 cells if 8 gave 75,000, puts 23
       macros and 12 channels in one row, about 650 um against a core of
       about 612 um. ``BANKS`` = 7 as first drawn put every odd bank in one
       row.
     - serious
     - ``BANKS`` is chosen from 6 to 8. At 7 the odd bank alternates between
       rows by level. Channels of 20 um hold the SRAM clock drivers and
       address repeaters at their outer ends. Trial synthesis gave more than
       80,000 cells at every size, so ``BANKS`` is 6, with 15 macros in each
       row (Harare-LPM Specification, section Size), and these floorplan
       reasons still hold.
     - The floorplan script, which stops when a row does not fit and fits the
       rows at ``BANKS`` = 6 in the floorplan stage, and the floorplan check
       of orientation, channels and pin sides
   * - R4
     - A reserved-track blockage of 0.096 um falls under the wide-shape
       spacing of 0.072 um and closes both neighbouring tracks, so no M7 track
       is left and the 90% trunk share on M6 and M7 cannot be met.
     - serious
     - Each blockage is one minimum-width wire, 0.032 um. No block shape on
       M7 is wider than the minimum, so clock non-default rules go on M6
       only.
     - The reserved-track count finds no shape on a reserved track in the
       routed DEF of the layout of commit 5a8bd80, with 0 router
       violations. It fails on a DEF with a shape on a reserved track, one
       of the project's check cases.
   * - R5
     - With a balanced tree of about 408 ps, ``req_ready`` was computed 31 ps
       short of its 390 ps output budget, and an early clock branch for the
       port registers was proposed.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels. An early branch would break the 30 ps
       limit on port register skew. The top balances to the block's
       insertion delay instead.
     - The port register skew check, which puts the farthest port register
       13.7 ps from the mean at SS (layout reports, final stage of the
       layout of commit 5a8bd80), and port slack in sign-off
   * - R6
     - A stride-8 base with nonzero low bits, in a root pointer or an entry,
       indexed into another array and returned a wrong next hop with status
       0.
     - minor
     - Such a base gives status 3, root pointers included.
     - ``table_error`` with a misaligned base at levels 0 and 1
   * - R7
     - ``req_ready`` came from a register loaded before reset asserted, so a
       request could transfer in the first reset cycle and be lost.
     - minor
     - ``req_ready`` is the register gated by the synchronised reset.
     - ``core_reset``, checking that no request transfers while the core is
       in reset
   * - R8
     - After an odd number of table operations, an APB reset alone set the
       request toggle to 0 and the core wrote the cleared held request to
       entry 0 of bank 0 at level 0. The mirror case carried out, after a core
       reset, a write that had been answered with ``pslverr``.
     - minor
     - An operation code of 0 means none, so a cleared held request does
       nothing. The reset rules of the toggles were replaced after the second
       review (S3, S4).
     - ``apb_reset`` and ``core_reset``, reading the table back
   * - R9
     - The middle of the south edge, where ``clk`` was planned, and about 70%
       of that edge lie under bottom-row macros. No buffer can sit there, and
       168 um of M5 gives about 110 ps against the 70 ps limit.
     - minor
     - South pins only within the bottom row's channel x ranges, and ``clk``
       at a central channel with the root buffer at its outer end.
     - The floorplan check (``make check-floorplan``), which finds the
       south pins only within the bottom row's channel x ranges, and the
       electrical check of a buffer at each port
   * - R10
     - The plan called 1.5 mW the SRAM's own figure, but the kit's Liberty
       gives 1.345 pJ on each clock edge, about 3.1 mW per macro at 1.15 GHz,
       which sign-off uses.
     - minor
     - The stricter figure is stated and the grid is sized for it.
     - The grid is sized for the kit's SRAM figure. Sign-off's static IR
       drop is 0.90% on VDD and 1.10% on VSS (run r08).

The first review found no deadlock with every queue and reorder buffer full,
and confirmed the latency of 22 cycles.

Second review
=============

A second review covered the clock crossing and the table update rules, which
had been added to the plan after the first.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A walk in flight that read a pointer before it was switched can read
       the old child array after software has reused it for another route,
       and returns that route's next hop.
     - serious
     - A minimum wait of 1 us between the write that frees an array and any
       write to it, derived in the Harare-LPM Interface, section Freed
       arrays.
     - ``freed_array``
   * - S2
     - Sign-off extracts M7 with the reserved tracks empty, but the top will
       fill them, so the coupling on the block's M7 wires is undercounted.
     - serious
     - A second extraction with a minimum-width wire on every reserved
       track, timed with the coupling counted once and twice. A stage after
       routing repairs slews, setup and hold on that extraction and routes
       the changes. Slews, setup and hold then pass with the tracks empty
       and with the coupling counted once and twice on signal nets. The top
       keeps its nets quiet beside the block's M7 clock wires, whose list
       comes with the views, since with the coupling on clock wires counted
       twice as well setup and hold fail by 2.5 and 1.7 ps.
     - ``make reserved-coupling``, which ``make signoff`` runs (runs r05,
       r07 and r10)
   * - S3
     - A core reset can drop a table write that the APB side then reports as
       successful.
     - serious
     - The answer status is held with the answer toggle. During a core reset
       the toggle follows the request, and a pending operation is answered
       as aborted, which gives ``pslverr``.
     - ``core_reset``
   * - S4
     - Toggles that copy each other in reset keep a pulse circulating between
       the domains, which can falsely complete the next APB read.
     - serious
     - The ``pclk`` request toggle resets to a constant with operation code
       none, and no operation starts until the crossing has been quiet for
       four ``pclk`` cycles.
     - ``apb_reset``

Found after release 1.1
=======================

This case was found by reasoning about reset pulses after release 1.0 was
frozen. Release 1.0 and 1.1 met it with a minimum reset width, and release
1.2 fixes it in the RTL and in the layout by ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - An ``rst_n`` pulse that the core reset synchroniser samples at one
       edge only makes ``core_reset_early`` 1 for one cycle and the port
       reset 1 for the next. In that cycle ``req{p}_ready`` can already be
       1, so a request transfers into a port in reset and is lost without a
       result.
     - serious
     - ``req{p}_ready`` is gated with the port reset as well as the early
       reset, so it is 0 in every cycle in which the port logic is in
       reset. The minimum ``rst_n`` width of three ``clk`` cycles is
       dropped. Release 1.2 adds one AND2 gate a port on the release 1.1
       layout.
     - ``core_reset`` (45 pulses of 0 to 5 sampled edges, fails on release
       1.1), ``make sync-delay`` (every synchroniser a cycle slow, fails on
       release 1.1), runs r19 and r20

Release 2.0 power recovery
==========================

The power section of the Harare-LPM Specification was reviewed before the
release 2.0 RTL and layout, against the requirements and the specification
only. P1 to P5 were found on the first plan of the change and fixed in it,
and the rows after them come from a second review of the section as
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - An SRAM clock gate in the channel chain either replaces the leaf
       buffer, so its 5.75 fF clock pin (against a buffer input's 1.12 fF)
       sits at the top of the 83 um M7 riser whose far pins already reach
       70.3 to 71.4 ps unrepaired with the top's wires in, or follows the
       buffer and adds about 36 ps to the read data flight's launch clock,
       which leaves level 4 bank 0 about 34 ps short with the clock
       couplings counted twice.
     - serious
     - The gate is the macro's leaf driver, an LVT ``ICGx8DC`` that drives
       the 25 fF macro pin within 45 ps at SS, at the same level of the
       chain as release 1.2's buffer, so the macro clock arrives as before.
       Its clock pin must meet 45 ps in every reserved-track case, and the
       enable's setup is taken at the gate's clock pin.
     - Clock pin slews and SRAM read path slack in every reserved-track
       case (``make reserved-coupling-2.0``), sign-off's ``electrical`` and
       ``slack``
   * - P2
     - The ``workload`` run writes the table over APB for about 17,000
       cycles before about 5,400 cycles of traffic and drain, so its
       whole-run SRAM duty is 0.13. SRAM gating alone would take the whole-run figure far under any
       goal while saying nothing of sustained traffic, and the IR check
       would run at about 0.6 mW a macro, under the requirements' 1.5 mW.
       In traffic a bank is busy in about 0.56 of the cycles, so 1.5 mW a
       macro cannot be reached.
     - serious
     - Power and IR drop are taken on the traffic window, release 2.0 must
       draw at most three quarters of release 1.2 on the same window, and
       the whole-run figure is reported beside it. No macro is below 1.5 mW
       in the window. The 1.5 mW aim is dropped and the window floor of
       about 1.9 mW a macro is stated.
     - Power by group on the window and the whole run for both releases
       (run r22 and the release 2.0 sign-off), ``make activity``, ``make
       power-window-2.0``
   * - P3
     - A gate on 64 flops loads its output with 28.7 fF of clock pins, and
       even the largest LVT gate then gives 45.4 ps before any wire. A
       buffer below the gate puts the gate's output on low metal, and
       release 1.2 has room for only about 1,000 um more trunk off M6 and
       M7.
     - minor
     - A gate drives 8 to about 40 flops, and wider groups get two gates on
       one enable.
     - Sign-off's ``electrical`` (clock pin slews), the clock-trunk share
       (``make check-layout`` on release 2.0)
   * - P4
     - The lane queue head register loads in at least 85% of the cycles, so
       a gate saves it little while the gate's own clock pin toggles in
       every cycle. The level 4 context (5 bits) and the reorder buffer tags
       (6 bits) are under the 8-flop minimum.
     - minor
     - Only groups whose window duty makes the saving beat the gate's clock
       pin are gated, and these three stay on their multiplexers or on the
       free-running clock.
     - The group table in the Harare-LPM Specification, section Power, with
       each group's duty (``make activity``) and power by group
       (``checks/power_groups.py``)
   * - P5
     - Cell swaps from LVT to RVT and cut repeaters judged at placement,
       which sees no coupling, spend the margin that the reserved-track
       cases need. M7 signal pins are at 69.9 ps against 70 ps there, and
       setup at +2.1 ps with the clock couplings counted twice.
     - minor
     - Each swap or cut is judged after routing in the worst reserved-track
       case.
     - Every reserved-track case on the release 2.0 database (``make
       reserved-coupling-2.0``)
   * - Q1
     - Each register group's gate receives its edge about one gate delay
       ahead of its flops, so an enable that ended at a hold multiplexer's
       select in release 1.2 now meets the gate's setup that much earlier,
       less the multiplexer's own delay, about 25 to 30 ps lost. The lane
       queue and reorder buffer enables come from the response crossbar,
       whose paths closed with little slack in release 1.2.
     - serious
     - Sign-off times the enable of every gate against its clock pin (a
       clock gating check), and the layout repairs those paths as any
       other. No group is kept on its multiplexer unless its enable fails
       after routing. The flow's final stage of release 2.0 met setup with
       +23.4 ps at SS before the clock coupling stage.
     - Sign-off's ``slack`` at SS, and every reserved-track case (``make
       reserved-coupling-2.0``), both on all 660 gate enables
   * - Q2
     - With the hold multiplexers gone, the D pins of every spare entry and
       reorder buffer slot follow the write bus in every cycle, not only in
       loading cycles, and each toggle costs the flop's internal power. The
       estimate scales that data term by the load duty as well, so the lane
       queue and reorder buffer figures are low. If their whole cut of 14.9
       mW were lost, the window would still be 120.9 mW, under the goal.
     - minor
     - The section Power states the estimate as the clock pin term scaled
       by duty and the data term not scaled. The goal holds either way.
     - Sign-off's ``power`` on the window, with power by group from
       ``checks/power_groups.py``
   * - Q3
     - The SRAM gate is called the leaf driver while the register gates
       drive their flops as well, so it is unclear whether nets into gates
       count as trunk. Counted as trunk, the nets into the register gates lie
       on low layers and count against the 90% share.
     - minor
     - One rule for every gate: a net that reaches a gate's clock pin is a
       leaf net, as it reaches a cell other than a tree buffer, and the
       trunk ends at the last buffer level above it. The SRAM gates follow
       the same rule. The section Clock tree of the gates says so.
     - The clock-trunk share on release 2.0 (``make check-layout``), which
       classes every gate's input net as a leaf net
   * - Q4
     - The evidence that the SRAM clock arrives as in release 1.2 compares a
       clock tree stage estimate of release 2.0 with a final-stage estimate
       of release 1.2, and gives no FF figure, although hold at the SRAM
       inputs is judged at FF.
     - minor
     - The section Clock tree of the gates compares the final layouts of
       both releases at SS and FF from the same layout report.
     - ``make check-layout`` on both final layouts (SRAM and register mean
       arrivals at SS and FF), sign-off's hold at FF
   * - Q5
     - A gate left always enabled (the access context's or a bypass
       stage's) restores release 1.2's loads, so every result stays the same
       and the locked testbench cannot see it. Its power, 0.4 or 2.6 mW, is
       inside the margin of the goal. Only an SRAM gate left on shows, as
       41 mW over the goal.
     - minor
     - The clock gating testbench checks every gated clock in every cycle
       against release 1.2's load condition, so a gate left on fails it.
     - ``make gating`` (five runs of the locked testbench), ``make
       gating-bad`` (an SRAM gate left on fails it), and faults tried by
       hand with the context enable tied to 1, a spare entry enabled by one
       arrival only, a reorder slot enabled by one write port only and the
       bypass stages on the wrong valid bit, each of which failed it

