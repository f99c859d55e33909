=========================
Harare-LPM Specification
=========================

Design
======

Harare-LPM is the IPv4 route lookup slice of the edge router's packet
processor. Four lookup ports each accept one request a cycle, walk a five-level
multibit trie held in 5 x ``BANKS`` SRAM banks, and return the next-hop index
in the order the requests arrived. The chip holds four slices, each serving
four ingress pipelines. The block is closed flat on ASAP7 at end-of-life
conditions, with the core clock at 869.5 ps (1.15 GHz) at SS, 0.63 V and
100 C.

The ports, registers, formats and ordering rules are specified in the
Harare-LPM Interface. This document describes how the block meets them and
derives its sizes and margins.

The top module is ``harare_lpm``, one flat level, with the parameter
``BANKS`` (banks per level, 6 to 8 legal). Trial synthesis set ``BANKS`` to 6
(see `Size`_), so the block holds 30 SRAM macros. It contains these units.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Unit
     - Count
     - Function
   * - ``lpm_port``
     - 4
     - Request register, reorder buffer slot, level-0 credits, ``req_ready``
   * - ``lpm_root``
     - 1
     - 64 root pointers of 12 bits in registers, read by four ports a cycle
   * - ``lpm_level``
     - 5
     - Lane queues, bank arbiters and queues, banks and response crossbar of
       one trie level (strides 8, 8, 8, 4, 4)
   * - ``lpm_lane_queue``
     - 4 a level
     - Queue of ten walks with two write ports, and the credits towards the
       next level
   * - ``lpm_bank_arb``
     - ``BANKS`` a level
     - Round-robin arbiter over four lanes, two grants a cycle, table
       operations first
   * - ``lpm_bank_queue``
     - ``BANKS`` a level
     - Two-entry queue ahead of the SRAM
   * - ``lpm_bank``
     - ``BANKS`` a level
     - SRAM wrapper, ECC decoder, capture register for the corrected entry
       and its error flags, walk context stages
   * - ``lpm_rsp_xbar``
     - 1 a level
     - Entry checks, return to the lanes, next index
   * - ``lpm_ecc_enc``, ``lpm_ecc_dec``
     -
     - (39,32) SEC-DED code, Hamming with overall parity
   * - ``lpm_rob``
     - 4
     - Reorder buffer of 32 entries with two write ports and one retire a
       cycle into the result registers
   * - ``lpm_apb``
     - 1
     - APB register file on ``pclk``
   * - ``lpm_cdc``
     - 1
     - Toggle handshake between ``pclk`` and ``clk``
   * - ``lpm_table_ctl``
     - 1
     - Carries out table, root and counter operations on ``clk``, and keeps
       the error counters
   * - ``lpm_sync``, ``lpm_clock_gate``, ``lpm_sram``
     -
     - Wrappers for synchronisers, clock gate cells and the SRAM macro

The hardest unit is ``lpm_level``, which holds the banks and both crossbars.

Table and walk
==============

The table is a leaf-pushed multibit trie per VRF. A root pointer in registers
names the VRF's level-0 array. Every entry either points to a child array at
the next level or ends the walk with a next hop or no route. The strides 8, 8,
8, 4 and 4 consume the destination from its top byte down. Each child array
lies whole in the bank that its pointer names, so the control plane decides
placement and the block follows the bank field. The 4-bit bank field covers
every legal ``BANKS``. The formats, the index rule and the status codes are in
the Harare-LPM Interface, section Table format.

Every walk passes all five levels and stays in one lane, and lane p serves
port p at every level. A walk that has ended keeps its place in its lane. At
each later level it takes its lane's issue slot and its credit as a read
would, and travels a four-cycle path beside the banks. It therefore lands at
the next level exactly as a walk that read a bank without waiting. Only level
4 writes the reorder buffer, so the buffer sees at most two writes per port a
cycle and the ports' results stay in order.

Pipeline
========

A level takes four cycles, named A to D:

A. Arbitration into the bank queue.
B. Bank queue head to the SRAM pins, where the macro latches the address (the
   address flight along the channel).
C. SRAM read through the SEC-DED decoder into the capture register at the
   channel mouth (the data flight). The register holds the corrected entry
   and the two error flags.
D. Entry checks, the one-hot AND-OR response crossbar and the next index,
   written into the next level's lane queue.

The decoder sits in cycle C because the read data pins face the band, so the
data flight is short and has time to spare. Cycle D then carries only the
crossbar wire and the logic around it. Latency stays at four cycles a level.

The table counts the rising edges of ``clk`` from the edge that accepts the
request, for a full-depth walk that meets no conflict.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Register loaded
   * - 0
     - Request register
   * - 1
     - Root pointer read, level-0 walk written into the level-0 lane queue
   * - 2, 3, 4, 5
     - Level 0: bank queue, SRAM address, capture register, level-1 lane queue
   * - 6 to 9
     - Level 1, ending in the level-2 lane queue
   * - 10 to 13
     - Level 2, ending in the level-3 lane queue
   * - 14 to 17
     - Level 3, ending in the level-4 lane queue
   * - 18 to 21
     - Level 4, ending in the reorder buffer
   * - 22
     - Retire into the result register

The result is out 22 cycles after acceptance, against the limit of 25. The
three spare cycles are kept for stages that the floorplan proves necessary,
and can only go where a walk passes once, at the request port, the root read
or the result path. A stage added to every level would cost five cycles.

Scheduling and credits
======================

Each level has one lane queue per port. A lane queue holds ten walks, takes
up to two writes a cycle and pops one. The head of the queue is a register, so
the arbiter sees it at the start of the cycle. The head asks for bank
``bank`` of its level, or for the path beside the banks when its walk has
ended, and only when it holds a credit.

A credit stands for a free entry in the same lane's queue at the next level.
Each lane starts with ten, spends one on issue and gets one back from the
next queue's pop. The pop is registered and then counted, so a pop in cycle t
makes the credit usable in cycle t + 2. The port holds the credits for the
level-0 queue in the same way. Level 4 needs no credit, because the reorder
buffer slot is reserved when the request is accepted. Since no walk leaves a
lane without a place waiting for it, the response side never back-pressures a
bank, and no cycle of waits can form.

Each bank's arbiter grants a table operation first and then up to two lanes in
round-robin order, as far as its two-entry queue has room after this cycle's
pop. The queue sends its head to the SRAM in every cycle that it holds one, so
a walk waits at most one cycle in it. A walk that waited is older than any walk
of its lane that lands in the same cycle without waiting. It takes write port
a of the next lane queue and the other takes port b, so a lane receives at
most two walks a cycle and keeps its order. A lane whose head loses
arbitration stalls.

``req_ready`` is a register loaded with 1 when the core is not in reset, the
reorder buffer has a free slot and a level-0 credit is left, each counted after
the current cycle's transfer. The output of the reset synchroniser drives only
the four ``req_ready`` gates and one register, which resets the rest of the
core a cycle later. ``req_ready`` therefore falls one cycle before the logic
behind it enters reset and rises only after the logic has left it, so no
transfer completes into logic in reset.

Throughput
----------

The block must sustain 3.5 lookups a cycle with even placement at ``BANKS`` =
8, and about 3.2 at 6. A cycle model of the scheduling above checks the
choices, with saturated ports, a uniform bank at every level, reorder buffers
of 32 and the block's credit return of two cycles. With a one-cycle credit
return and lane queues of eight it gives 3.67, 3.54 and 3.38 lookups a cycle
at 8, 7 and 6 banks. The longer return of the RTL costs throughput at short
lane queues, so the queue depth is set from the figures below.

The table gives the model figures for the two-cycle credit return, over
20,000 cycles per point after 1,000 cycles of warm-up. Full-depth walks use
every level. Mixed walks end at a random level. Hot walks all read one bank at
level 0. The latency of a lone walk was 22 cycles in every case.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Traffic
     - ``BANKS``
     - Lane queue of 6
     - Lane queue of 8
     - Lane queue of 10
     - Lane queue of 12
   * - full depth
     - 8
     - 3.273
     - 3.626
     - 3.682
     - 3.684
   * - full depth
     - 7
     - 3.179
     - 3.492
     - 3.557
     - 3.562
   * - full depth
     - 6
     - 3.059
     - 3.326
     - 3.392
     - 3.402
   * - mixed depth
     - 8
     -
     - 3.778
     - 3.793
     -
   * - hot bank
     - 8
     -
     -
     - 1.000
     -

The block uses lane queues of ten, the knee of the model's curve, since
twelve add at most 0.01 lookups a cycle. At ten the two-cycle credit return
costs almost nothing (3.682 against 3.685 with a one-cycle return at
``BANKS`` = 8), which leaves margin for a credit that arrives a cycle late.
Ten also keeps ``BANKS`` = 7 above 3.5, where queues of eight give 3.49. The
two extra entries cost 20 x 2 x 63 = 2,520 flops. Walks that end early cost no
throughput, and the hot-bank case runs at the one lookup a cycle that a single
bank allows.

The block is built with ``BANKS`` = 6 (see `Size`_). The table gives its
throughput with lane queues of ten and even placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Lookups a cycle
   * - Cycle model sweep, full-depth walks
     - 3.392
   * - Testbench run ``workload`` (``FIGURE lookups_per_kcycle 3400``)
     - 3.400

The workload goal is 3200 lookups per 1000 cycles at ``BANKS`` = 6, the size
that is built, and 3500 at 8. The block meets it.

Traffic that meets one array runs at one lookup a cycle at that level, as
the Harare-LPM Interface states under Bank conflicts. This is a property of a
single-port SRAM that reads once a cycle and not a fault of the scheduling.

Memories
========

Each bank is one ``fakeram7_2048x39`` macro of 20.33 x 166.6 um. Its signal
pins lie on M4 along one long edge. The read data pins are in the third of
that edge nearest the macro's origin, and the address and clock pins are at the
far end. The macro obstructs M1 to M4 only, so M5 and higher layers can cross
it.

The kit gives only a typical Liberty view for the macro, so every timing and
power figure that involves it is an estimate. It carries a 10% derate on top of
the aging derate (see `Grade`_).

The macro appears only inside ``lpm_sram``, which asserts chip enable for a
real read or write and at no other time. Table writes take one bank cycle and
win the bank's arbitration. The project keeps its own simulation model of the
macro, because the kit's model ORs a write into the old word and drives X
while disabled. In the project's model a write replaces the word, a read gives
the old word after the edge, and the output is X after any edge without a read.
The RTL therefore captures read data only in the cycle after a read.

Table writes arrive over APB, one transfer per entry. The APB side encodes the
entry to 39 bits, applies the injection masks and sends the codeword across
the clock crossing. A table read returns the corrected entry and its ECC
outcome. The error counters live in the ``clk`` domain, saturate, and are read
through a snapshot operation on the same crossing. The banks' error flags
reach the counters through a pipeline of three registers (a count for each
level, the sum of the five levels and the saturating add), so a snapshot can
miss the errors of the last few cycles. What software can rely on is given in
the Harare-LPM Interface, section Error detection.

Clocks, resets and modes
========================

``clk`` (869.5 ps) and ``pclk`` (10 ns) are asynchronous. Every signal that
passes between them is either a toggle or a level through a synchroniser, or
data held stable and qualified by such a toggle.

Clock crossing
--------------

Every core operation from APB uses one toggle handshake. The APB side holds a
request and flips a request toggle. The core side holds an answer and flips
an answer toggle. Each toggle passes a synchroniser into the other domain, and
the held data is read only after the toggle that qualifies it has been seen.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Code
     - Operation
     - Held request fields used
   * - 0
     - none
     - Nothing is done
   * - 1
     - table write
     - level, bank, index, 39-bit codeword
   * - 2
     - table read
     - level, bank, index
   * - 3
     - root write
     - VRF in ``index[5:0]``, pointer in ``data[11:0]``
   * - 4
     - root read
     - VRF in ``index[5:0]``
   * - 5
     - counter read
     - none
   * - 6
     - counter clear
     - none

The answer holds a status (done or aborted), 32 bits of read data and the
2-bit ECC outcome.

On the ``pclk`` side an operation starts by loading the held request, and
``request_toggle`` flips one ``pclk`` cycle later, so the held data is stable
before the flip. It is done when the synchronised answer toggle equals
``request_toggle``, and the APB access then completes, with ``pslverr`` if the
status is aborted. If the APB side sees the core in reset when an operation
would start, the access fails at once and nothing is sent.

On the ``clk`` side a synchronised request toggle that differs from
``answer_toggle`` starts an operation. The held request is copied into the
core's registers one cycle later, and the synchronised toggle is then watched
for four cycles. If it falls back in that time, the operation is dropped
without an answer, because the APB side was reset while sending it. An APB
reset that changes the held request at the capture edge shows at the output
of the three-stage synchroniser up to three edges later, so four cycles cover
it. The operation is then carried out, the answer is loaded and
``answer_toggle`` takes the value of the synchronised request toggle.

Two choices handle a reset of one side alone:

* ``answer_toggle`` has no reset. While the core is in reset it copies the
  synchronised request toggle every cycle. If the two differed, the held
  status is set to aborted, so the APB side completes the pending access with
  ``pslverr``. A table write lost to a core reset is never reported as
  successful. The operation being carried out is dropped, and a write that
  has reached the bank has written the whole entry.
* ``request_toggle`` resets to 0, and of the held request only the operation
  field resets, to none. The other fields keep their values, because an
  operation of none reads none of them. After an APB reset no operation starts
  until the synchronised answer toggle has equalled ``request_toggle`` for four
  consecutive ``pclk`` cycles. If both toggles copied each other in reset,
  a difference could keep circulating between the domains and falsely
  complete the next read. With a constant, the core side at most carries out
  one empty operation and answers it, and the four quiet cycles cover that
  answer (about eleven ``clk`` cycles, less than one ``pclk`` cycle) with
  margin. The quiet cycles apply after an APB reset only. A core reset alone
  needs none, because the core answers a pending operation as aborted while it
  is in reset and sends no later answer.

The held request and answer are timed with a maximum delay of one ``clk``
period. Each is stable for at least two cycles of the receiving clock before
the toggle that qualifies it is seen, so the bound leaves a wide margin.

Synchroniser depth
------------------

A synchroniser stage that goes metastable fails if it has not resolved within
the time left to the next stage. The mean time between failures is

.. math::

   \mathrm{MTBF} = \frac{e^{t_r / \tau}}{T_0 \, f_{clk} \, f_{data}}

where t_r is the resolution time, tau the flop's resolution time constant, T0
its metastability window, f_clk the receiving clock and f_data the rate of
changes at the input. The kit gives no metastability figures. The values below
are **assumed** for ASAP7 flops at SS, 0.63 V and 100 C after aging:

* tau = 25 ps (assumed)
* T0 = 50 ps (assumed)
* f_data = 50 MHz, an upper bound of one toggle per two ``pclk`` cycles
* about 100 ps of clock-to-output and setup per stage at SS with the aging
  derate (assumed), plus the clock uncertainty

On ``clk``, each stage after the first gives t_r = 869.5 - 100 - 26 = 743.5 ps.
The required life is fifteen years, about 4.7e8 s.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Receiving clock
     - Stages
     - t_r
     - MTBF
   * - ``clk``, 1.15 GHz
     - 2
     - 743.5 ps
     - 2.9e6 s (about 33 days)
   * - ``clk``, 1.15 GHz
     - 3
     - 1487 ps
     - 2.4e19 s
   * - ``pclk``, 100 MHz
     - 2
     - 10000 - 100 - 300 = 9600 ps
     - above 1e150 s

Two stages on ``clk`` fail by far. Three stages pass with a margin of more
than ten orders of magnitude, which covers every synchroniser on the chip and
a fleet of chips, and still leaves 3e4 years if tau is 35 ps. Two stages on
``pclk`` pass at any plausible tau, and one stage would leave no resolution
time. So every synchroniser into ``clk``, the ``rst_n`` synchroniser included,
has three stages, and every synchroniser into ``pclk`` has two.

Resets
------

``rst_n`` and ``presetn`` are each synchronised in their own domain. Every
flop resets synchronously, because ASAP7's scan flops have no asynchronous
reset. Only control state is reset: valid bits, pointers, counters, credits,
state machines and output valids. Queue, reorder buffer and capture payloads
and the SRAM are not.

A core reset alone drops every walk and clears the reorder buffers, the root
valid bits and the error counters. ``req_ready`` is held at 0, and core
accesses from APB fail. The SRAM keeps its contents, and so do the bank and
base fields of the root pointers, which sit behind a clock gate for each entry
and have no reset. An APB reset alone clears the APB registers and the
``pclk`` side of the crossing, and abandons an operation in flight without a
partial write reaching a bank. What you see at the pins in each case is given
in the Harare-LPM Interface, section Reset.

Because ``answer_toggle`` has no reset, the APB reset must take effect while
the core is still in reset at power-up. The core then copies the cleared
request toggle, and the two sides start equal. The order that this asks of the
resets is given in the Harare-LPM Interface, section Reset.

Modes
-----

The block has two modes. In the functional mode ``scan_en`` is 0. The shift
mode exists for scan alone: ``scan_en`` is 1, and ``clk`` and ``pclk`` both run
at 10 ns. Clock gates are enabled by ``scan_en``, so every flop shifts.

Grade
=====

The block signs off at end-of-life grade, which only tightens the kit in three
ways:

* A build step derives the grade's Liberty set from the installed kit, with a
  max transition of 70 ps on data pins and 45 ps on clock pins, for every
  threshold flavour at SS, TT and FF and for the SRAM. The flow and sign-off
  read only the derived set.
* The constraints add a 7% late derate for aging on all cell delays at both
  corners, on top of the 5% OCV.
* Clock trunks, from the root through the last buffer level above the leaf
  drivers, are routed on M6 and M7 (see `Clock tree`_).

The derates multiply as follows. The late cell derate is 1.05 x 1.07, and the
late SRAM derate is 1.10 x 1.07, because an instance with only a typical view
takes 10% in place of 5%. Early derates carry no aging term.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Object
     - Late
     - Early
   * - Standard cells
     - 1.1235
     - 0.95
   * - Nets
     - 1.05
     - 0.95
   * - SRAM macro
     - 1.177
     - 0.90

SLVT cells are held to at most 25% of the cells. LVT and RVT are not limited.

Constraints
===========

The constraints are written in ps and fF, arranged by clock and then by
interface, with one set for each mode.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 869.5 ps
     - 26 ps
     - 10 ps
   * - ``pclk``
     - 10 ns
     - 300 ps
     - 10 ps

Timing is checked at SS, 0.63 V, 100 C for setup and at SS and FF for hold.

Port budgets count from the mean clock arrival at the block's registers, so
the tree's insertion delay cancels at the ports. The port registers must stay
within 30 ps of that mean. The table gives the outside delay and what is left
inside the block at SS after the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports
     - Direction
     - Outside delay
     - Left inside the block
   * - ``req{p}_valid``, ``_vrf``, ``_dst``, ``_tag``
     - in
     - 390 ps
     - 453.5 ps, pin to request register
   * - ``req{p}_ready``
     - out
     - 390 ps
     - 453.5 ps, register to pin
   * - ``res{p}_*``
     - out
     - 350 ps
     - 493.5 ps, register to pin
   * - APB
     - in and out
     - 5 ns
     - 4.7 ns against ``pclk``
   * - Scan and other ports in shift mode
     - in and out
     - 40% of the shift period
     - about 6 ns at 10 ns

Crossings and asynchronous inputs are bounded with a maximum delay of one
``clk`` period, 869.5 ps, without clock latency and without a hold check. The
reason is given at each such constraint.

Floorplan
=========

Outline
-------

The die is 527.04 x 423.36 um with its origin at 0,0. Both sides are whole
steps of 8.64 um (61 and 49 steps), the least common multiple of the placement
site (0.054 um), the row (0.27 um) and the M6 to M9 pitches (0.064 and
0.08 um). The ratio is 1.245, close to 5:4. The core is inset by 2.16 um
(eight rows), which leaves a core of 522.72 x 419.04 um, or about
219,040 um2.

The outline is set from the area that synthesis measured (see
`RTL freeze`_), for 56% utilization with the macros included. The 30 macros
take 30 x 20.33 x 166.6 = 101,609 um2, 46% of the core. The floorplan check
(``make check-floorplan``) measures 56.2% of the core on the placed design,
counting cells, taps and macros.

The starting outline of 578.88 x 466.56 um was sized for 40 macros. On it
placement gave a worst slack of -148 ps at SS, against -9.1 ps on the present
outline, because the table write data and the core reset had to cross the
wider die (runs record r02, placement on the starting outline and on the
outline for 56%).

Macro rows
----------

The macros stand in two rows, one flush with the core's top edge and one
flush with its bottom edge. The band between them holds all the logic, and is
85.8 um tall, or about 44,850 um2 across the core.

Each level owns a column strip of the die, level 0 at the west. It puts half
its banks in each row, so at ``BANKS`` = 6 each level has three macros in each
row and a row holds 15. Two of the three face each other across a pin channel.
The third stands back to back with the pair, and its pins face a channel of
its own on its east side. A row therefore has 10 channels, two for each level.

The floorplan script gives every channel the same width. It starts at 20 um
and narrows the channels until the rows fit the core, down to 16.16 um, which
is a 14 um row (the narrowest that gets a tap) between two halos of 1.08 um.
It then centres the rows in the core. At ``BANKS`` = 6 the rows fit with the
widest channels.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Row at ``BANKS`` = 6
     - Width (um)
   * - 15 macros, 15 x 20.33
     - 304.95
   * - 10 channels of 20 um
     - 200.00
   * - Gaps of 0.1 um between macro backs, and macros snapped to sites where an
       M5 track crosses their pins
     - about 2.4
   * - Row
     - about 507.3
   * - Core width
     - 522.72
   * - Spare, split between the two ends of the row
     - about 15.4

The floorplan stage of the layout flow at commit 28600ef reports channels of
20.000 um, 15.406 um spare in each row and a band of 85.800 um. The level
strips start at x = 9.5, 110.9, 212.4, 314.0 and 415.5 um. With channels of 16.16 um the rows
would need about 469 um, gaps included, which is the least core width at
``BANKS`` = 6.

Macros that stand back to back are kept 0.1 um apart. Closer backs leave their
M4 obstructions 0.028 um apart, and routing reported spacing errors between
them.

A level strip is then 3 x 20.33 + 2 x 20, about 101 um wide. At ``BANKS`` = 8
a row would hold 20 macros and need about 568 um with the narrowest channels.
At ``BANKS`` = 7 the odd bank alternates between the rows from level to level,
so that neither row carries all five. At ``BANKS`` = 9 one row would hold 23
macros and 12 channels, about 650 um, which does not fit even the wider
outline of about 612 um that 56% would then give. ``BANKS`` is therefore
chosen from 6 to 8.

The channels hold rows of cells. The SRAM clock and address pins lie about
160 um from the band, too far for an unbuffered wire from the band to meet
the 45 ps and 70 ps transition limits, so the SRAM clock drivers and the
address repeaters sit at the channel's outer end. The capture registers and
the stages that launch the SRAM inputs sit at the channel's mouth on the band.
Beyond a mouth of 20 um each channel carries a soft placement blockage, which
keeps the placer's ordinary logic out but still lets repair and the clock tree
put drivers and repeaters there.

Orientation
-----------

Read data must face the band in both rows. In the top row the macros are
placed R0 and MY, which keeps the read data pins at the bottom and puts the pin
edges of a pair face to face. In the bottom row they are flipped top to bottom,
as MX and R180, for the same reason. The third macro of a level's row takes
the west orientation of a pair (MY at the top, R180 at the bottom), so its pins
face east into its own channel.

Band
----

Logic flows west to east through the band. The request registers and the root
table are at the west end, and the port registers are fenced within the first
40 um of the band. Each level's lane queues, arbiters and crossbar lie under
its own strip, and the reorder buffers and result registers are at the east
end. The APB logic and the crossing sit at the band's south side near
the middle.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Edge
     - Layer
     - Span
   * - Requests and ``req{p}_ready`` (184 pins)
     - west
     - M4
     - Within the band's height
   * - Results (100 pins)
     - east
     - M4
     - Within the band's height
   * - APB, ``clk``, ``rst_n``, scan (127 pins)
     - south
     - M5
     - Only within the x ranges of the bottom row's channels

The middle of the south edge and most of its length lie under bottom-row
macros, where no buffer can sit. South pins are therefore kept to the channel
x ranges, so that each port's buffer sits next to its pin. The ``clk`` pin is
at a central channel, whose outer end holds the root buffer.

Reserved M7 tracks
------------------

The top routes its own traffic across the block on every third M7 track. M7
tracks run vertically at x = 0.016 + 0.064 i um from the block origin, and the
reserved ones are i = 0, 3, 6 and so on, at x = 0.016 + 0.192 k um. Across
527.04 um that is 2,745 reserved tracks out of 8,235. A script writes the list
from the outline. Because 8.64 um is a whole number of 0.192 um steps, the
list stays valid as long as the block origin lies on the top's 8.64 um grid.

The flow leaves the reserved tracks out of the M7 track grid and covers each
with a routing blockage exactly the footprint of a minimum-width wire, 0.032 um
wide and centred on the track. The router then keeps its ordinary spacing to
the blockage, which makes the top's wire legal against every block shape, and
both neighbouring tracks stay usable. A wider blockage falls under the spacing
rule for wide shapes, and at 0.096 um that rule asks for 0.072 um, which closes
both neighbours and so every M7 track of the block. For the same reason no
block shape on M7 is wider than the minimum. Clock non-default rules are used
on M6 only, and M7 power straps have minimum width.

The routed DEF must hold no block shape on a reserved track.

Power grid
==========

The grid has these layers:

* the kit's M1 and M2 rails under the standard-cell rows
* M5 and M6 straps, the M5 straps also crossing the macros' M4 supply pins
* minimum-width M7 straps on free tracks only
* M8 and M9 meshes, with the M9 straps as the block's supply pins

Static IR drop must stay within 3% on each rail. The requirements assume
1.5 mW for each SRAM. The kit's Liberty gives 1.345 pJ on each clock edge,
which at two edges a cycle and 1.15 GHz makes about 3.1 mW, and sign-off uses
that figure. It is the stricter of the two, so the grid is sized for it, and
the 30 macros draw about 93 mW. This figure rests on a typical-only view and
is an estimate.

Clock tree
==========

The ``clk`` pin is at a central channel of the bottom row. Each root buffer,
that of ``clk`` and that of ``pclk``, sits at its clock pin. The ``clk`` root
drives:

#. an M7 riser up that channel into the band
#. an M6 spine along the band's centre line, west to east
#. M7 risers from the spine into each level's register groups

The tree is built for the registers only. The SRAM clock pins are taken off
the tree before it is built, and each channel then gets a branch of its own.
The branch has a buffer at the channel's mouth, a repeater halfway up the M7
riser and one driver for each macro at the row's outer end. It is fed from one
tree level above the nearest leaf driver. In release 2.0 the branch has two
repeaters and ends in the SRAM gates. Every branch then starts at the tree
depth that most branches reach two levels above their nearest leaf driver, on
the net at that depth whose driver is nearest the mouth, so that the branches
have equal stage counts and no mouth hangs at the far end of a wide net.

Everything from the root through the last buffer level above the leaf drivers
is trunk, and at least 90% of the trunk wire must lie on M6 and M7. The trunks
of both trees are held to M6 and M7, with a double-spacing rule on M6 only
(see `Reserved M7 tracks`_). Port budgets count from the mean arrival, so the
insertion delay needs no early branch for the ports, and the port registers
must stay within 30 ps of the mean.

The table gives the tree as measured by the layout reports (``make
check-layout``) on the final stage of the layout of commit 5a8bd80. Delays
are in ps and count from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ``clk``
     - ``pclk``
   * - Trunk wire on M6 and M7 (at least 90%)
     - 98.1%
     - 98.8%
   * - Insertion delay at SS, mean at the registers
     - 402.6
     - 196.2
   * - Insertion delay at FF, mean at the registers
     - 254.8
     - 120.3
   * - Register skew at SS
     - 23.6
     - 2.9
   * - Register skew at FF
     - 22.4
     - 2.0
   * - Mean arrival at the SRAM clock pins at SS
     - 446.3
     - no SRAM
   * - Mean arrival at the SRAM clock pins at FF
     - 287.1
     - no SRAM
   * - Farthest port register from the mean at SS (at most 30)
     - 13.7
     - 1.7
   * - Farthest port register from the mean at FF (at most 30)
     - 9.3
     - 1.1

The SRAM clock pins see their edge 32 to 44 ps after the register mean, so
hold at the SRAM inputs, and not setup, is the tighter check on the paths into
the macros. The insertion delays are handed to the top in the Harare-LPM
Integration Notes, section Clocks.

Power
=====

Release 1.2 clocks every SRAM and every register on every edge. The
macro's Liberty charges 1.345 pJ on each clock edge whether the macro is
enabled or not, so the 30 macros draw their full 3.26 mW each even when
idle, and most registers load through a hold multiplexer that keeps its
value. Release 2.0 gates the SRAM clocks and the register groups that load
rarely, with the same function, grade, clock, outline, pins and reserved
tracks.

Traffic window
--------------

The ``workload`` run writes the table over APB first and then runs
sustained traffic, so its whole-run figure is mostly idle power. Power is
therefore judged on the traffic window, the 4,000 cycles that the run
measures its throughput on. The run prints ``workload: measuring from cycle
17762 to 21762``. Cycle N is counted at the clock's N-th rising edge, so
the window runs from 15,444.5 ns to 18,922.5 ns of a 19,688 ns run (22,643
cycles). ``checks/power_window.py`` holds the sign-off configuration's
window to the run's printed cycles.

The table gives release 1.2 as measured by sign-off's power and IR checks
at TT (run r22), on the window and on the whole run. The SRAM duty is the
share of cycles with a read or a write, counted by ``make activity``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Release 1.2, sign-off power at TT
     - Window
     - Whole run
   * - Total (mW)
     - 172.2
     - 152.9
   * - Macros (mW)
     - 97.8
     - 96.9
   * - Clock network (mW)
     - 19.1
     - 18.3
   * - Sequential (mW)
     - 33.8
     - 30.4
   * - Combinational (mW)
     - 21.5
     - 7.3
   * - Leakage, within the groups above (mW)
     - 3.9
     - 3.9
   * - SRAM duty, mean of 30 banks (range)
     - 0.560 (0.539 to 0.573)
     - 0.130
   * - SRAM power per macro (mW)
     - 3.26
     - 3.23
   * - Static IR drop, worst rail
     - 1.08% (7.5 mV)
     - 1.08% (7.6 mV)

SRAM clock gates
----------------

Each bank clocks its macro through its own clock gate, ``u_sram_gate``,
enabled by the bank queue's registered ``head_valid``. That is the signal
the macro already samples as its chip enable, so the macro clock toggles
in exactly the cycles with a read or a write. The gate's test enable is
``scan_en``, as on every gate. In the layout the gate is the macro's leaf
clock driver, an LVT ``ICGx8DC`` at the outer end of the channel, fed by
the channel's clock chain in place of release 1.2's buffer (see `Clock
tree`_). Only that size drives the 25 fF macro pin within 45 ps at SS. The
enable's setup is checked at the gate's clock pin, which is about 45 ps
ahead of the macro pin.

At the window's duty of 0.560 a macro draws 1.735 mW of clock charge,
0.129 mW of leakage and about 0.03 mW on its pins, 1.89 mW in all, and the
30 macros draw about 56.8 mW. The requirements' aim of 1.5 mW a macro
would need a duty of 0.44, below what the required throughput asks of the
banks, so the window figure is the floor. Over the whole run, at a duty of
0.130, a macro draws about 0.56 mW.

Register groups
---------------

A group of 8 to about 40 flops that loads on one enable gets a clock gate
in place of its hold multiplexers. A wider group gets two gates on the same
enable, so that a gate drives its flops within 45 ps without a buffer
below it. A group is gated only where its enable duty in the window is low
enough for the saving to beat the gate's own clock pin, which toggles in
every cycle. Valid bits, pointers, counters and the port registers stay on
the free-running clock, the port registers so that they stay within 30 ps
of the mean clock arrival. Every gate is an ``lpm_clock_gate`` instance in
the RTL, and synthesis adds none. The duties come from ``make activity``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Group
     - Flops
     - Gates
     - Duty
     - Decision
   * - Lane queue spare entries (39 to 63 bits)
     - 8,892
     - 324
     - 0.093
     - Gated, two gates an entry above 40 bits
   * - Reorder buffer next hop and status (18 bits a slot)
     - 2,304
     - 128
     - 0.026
     - Gated
   * - Bypass stages (23 bits a lane and stage)
     - 1,380
     - 60
     - 0.000
     - Gated
   * - Bank access context, levels 0 to 3 (9 to 29 bits)
     - 432
     - 24
     - 0.560
     - Gated, loaded with the access
   * - SRAM macros
     - 30 macros
     - 30
     - 0.560
     - Gated
   * - Lane queue heads
     - 908
     - none
     - 0.89 to 0.92
     - Free, the gate would toggle as often as the flops
   * - Bank access context, level 4 (5 bits)
     - 30
     - none
     - 0.560
     - Free, under 8 flops
   * - Reorder buffer tags (6 bits a slot)
     - 768
     - none
     - 0.026
     - Free, under 8 flops

The bank access context loaded in every cycle in release 1.2. It is read
only by the capture register in the cycle after a read, so from release 2.0
it loads only with an access, and a bank without an access keeps the last
one's context. The bypass stages carry a walk that ended early, which the
``workload`` run never has, so they load only in the lane and stage with a
valid walk.

Expected cut
------------

The estimate takes each gated group's release 1.2 window power from
sign-off's power by instance (``checks/power_groups.py``) and scales it by
the group's enable duty. That holds for the clock pin. Without the hold
multiplexer a flop's D pin follows the write bus in every cycle, so part of
the data term is not cut, and the lane queue and reorder buffer lines are
the optimistic ones. If their whole cut were lost, the window would still
be about 121 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group, window at TT
     - 1.2 (mW)
     - 2.0 (mW)
     - Cut (mW)
   * - SRAM macros
     - 97.8
     - 56.8
     - 41.0
   * - Lane queue spare entries
     - 12.9
     - 1.2
     - 11.7
   * - Reorder buffer slots
     - 3.3
     - 0.1
     - 3.2
   * - Bypass stages
     - 2.6
     - 0.0
     - 2.6
   * - Bank access contexts, levels 0 to 3
     - 1.0
     - 0.6
     - 0.4
   * - Clock network, about half of the free-running load gone
     - 19.1
     - 13
     - 6
   * - Hold multiplexers, 9,546 fewer cells at synthesis
     - within 21.5
     -
     - 2 to 4
   * - 566 added gates
     -
     - 1.2
     - -1.2
   * - Total
     - 172.2
     - about 106
     - about 66

The expected window figure of release 2.0 is about 106 mW, 61% of release
1.2's. The goal is at most three quarters of release 1.2's window figure,
129.1 mW, which leaves about 23 mW for the estimates of the clock network
and the multiplexers, the least certain lines. Over the whole run the SRAM
cut alone is about 80 mW. The SRAM figures rest on a typical-only view and
are estimates.

Sign-off measured 108.5 mW on the window for release 2.0's layout with the
ready mend (runs r29 and r30), 63.0% of release 1.2's: the macros 57.2 mW, the clock
network 13.3 mW, sequential cells 17.6 mW and combinational cells 20.4 mW.
The lane queue spare entries kept 2.5 mW and the reorder buffer slots
0.6 mW, above the estimate, for the data term above. The static IR drop fell
to 0.53%.

Static IR drop is taken at the window's power. Every macro draws more than
the requirements' 1.5 mW in the window (1.84 mW for the lowest macro, at a
bank duty of 0.549, run r29), so no macro needs a floor in the IR check. The drop falls with the
power, from release 1.2's 1.08% on the window.

Clock tree of the gates
-----------------------

Each register group's gate is a sink of the free-running tree and is placed
at its flops. The tree builder balances the gated branches against the rest,
and the flops behind gates reach their edge within the same spread as the
free-running ones. A gate's clock pin receives its edge about one gate
delay ahead of its flops, so an enable must arrive that much earlier than it
did at a hold multiplexer. Every clock pin must meet 45 ps, and at least 90%
of the trunk wire must stay on M6 and M7. A net that reaches a gate's clock
pin is a leaf net, SRAM gates included, and the trunk ends at the last
buffer level above it.

The SRAM gates take the place of the leaf drivers of release 1.2 at the
same level of the channel chain, with a gate delay and a larger clock pin
(5.75 fF against a buffer's 1.12 fF). With every chain at one tree depth,
the macro clock comes about half as late after the register mean as release
1.2's behind its buffer, so the read data launch earlier against the
registers that capture them. The table compares the final layouts of both
releases from the same layout report (``checks/clock_skew.py``), before
release 2.0's clock coupling stage, for release 2.0's layout with the ready
mend (run r28). Delays are in ps from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Mean arrival
     - 1.2 SS
     - 2.0 SS
     - 1.2 FF
     - 2.0 FF
   * - Registers
     - 439.5
     - 407.0
     - 276.4
     - 254.6
   * - SRAM clock pins
     - 494.6
     - 434.3
     - 313.1
     - 276.9
   * - SRAM after registers
     - 55.1
     - 27.3
     - 36.7
     - 22.3 The clock coupling repair of release 1.1 runs as a stage of
the flow, and every reserved-track case is judged on the routed database,
with the clock couplings counted twice. Cell swaps from LVT to RVT and cut
repeaters are judged there too, never at placement, which sees no coupling.

Size
====

The first estimate at ``BANKS`` = 8 is 75,000 to 85,000 cells, with about
20,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Storage
     - Flops (estimate)
   * - Lane queues, bank queues and walk context stages
     - about 15,000
   * - Reorder buffers (4 x 32 entries)
     - about 3,200
   * - Root table (64 x 12 bits)
     - 768
   * - Ports, crossing, APB, counters and control
     - the rest

Trial synthesis counts the cells, and ``BANKS`` is then set within 6 to 8 to
come nearest 80,000. The table gives the trial synthesis runs at SS with LVT
and RVT cells, every register kept for the register-by-register checks, and
lane queues of ten. Standard-cell area is the total less the macros.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 12 10 20 18

   * - ``BANKS``
     - Cells
     - Cells without buffers
     - Flops
     - SRAM macros
     - Area with macros (um2)
     - Standard-cell area (um2)
   * - 6
     - 92,410
     - 90,586
     - 21,587
     - 30
     - 114,765
     - 13,156
   * - 7
     - 101,675
     - 99,410
     - 22,405
     - 35
     - 132,455
     - 13,911
   * - 8
     - 104,572
     - 102,393
     - 23,223
     - 40
     - 149,804
     - 14,325

No SLVT cell is used at any size. Every size lies above 80,000 cells, so
``BANKS`` = 6 comes nearest, and the block is built at that size from now on,
with six banks at each level and 30 SRAM macros in two rows of 15. The counts
are above the first estimate because every register is kept for the checks
and the lane queues hold ten walks where the estimate assumed eight.

RTL freeze
==========

The RTL is frozen at commit 51b1467 with ``BANKS`` = 6. The table gives
synthesis of the frozen RTL (``make synth``), counted as in `Size`_, and the
utilization that the floorplan check (``make check-floorplan``) measures on
its placement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Frozen RTL
   * - Cells
     - 93,734
   * - Cells without buffers
     - 91,719
   * - Flops
     - 21,886
   * - SRAM macros
     - 30
   * - Area with macros (um2)
     - 114,941
   * - Utilization of the core, with taps and macros
     - 56.2%

Scan
====

The block has 16 scan chains of mux-D scan flops: chains 0 to 14 on ``clk``
and chain 15 on ``pclk``. A chain never mixes clocks, and never ends on a
synchroniser's first stage. Its order is chosen by placement. Clock gates are
enabled by ``scan_en`` through their test enable.

Each chain takes the flops of one strip of the block, west to east. It starts
on the flop nearest its ``scan_in`` pin and ends on the flop nearest its
``scan_out`` pin, and runs between them from each flop to the nearest one
left. Both port paths are timed at the core period in the functional mode, so
both ends must lie near their pins. The layout of commit 5a8bd80 stitches the
21,886 scan flops of the frozen RTL as follows. One load takes about 14.5 us at 100 MHz. The scan shift
simulation shifts two patterns through every chain.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 14
     - ``clk``
     - 1,449 or 1,450
   * - 15
     - ``pclk``
     - 148

Verification
============

The testbench is self-checking and written from the Harare-LPM Interface. It
programs the table over APB only, checks every result against a reference
model of the walk, and checks every cycle the values given in the Harare-LPM
Interface, section Outputs when idle. The twelve runs together take about two
minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Purpose
   * - ``workload``
     - Sustained even placement on all ports, prints ``FIGURE
       lookups_per_kcycle``, against a goal of 3200 at ``BANKS`` = 6 and 3500
       at 8 (see `Throughput`_), and gives the activity for power
   * - ``latency``
     - One conflict-free full-depth walk at a time, prints ``FIGURE
       full_depth_latency_cycles``, limit 25
   * - ``mixed``
     - Walks ending at every level with bank conflicts on saturated ports,
       then ports that meet only in one level-4 bank, saturated so that each
       is held by a full reorder buffer: at every result that frees a slot,
       ``req_ready`` must be 1 at the next edge
   * - ``hotbank``
     - All ports on one level-0 array: one lookup a cycle, nothing lost or
       reordered, every port served
   * - ``ecc``
     - Injected single and double errors in data and check bits, counters and
       ``TABLE_ECC``
   * - ``table_error``
     - Every cause of status 3, and an invalid root pointer
   * - ``core_reset``
     - Core reset alone in mid-traffic with a table write pending, and
       accesses in the first cycle after it
   * - ``apb_reset``
     - APB reset alone after an odd number of operations and during reads and
       writes, and an access in the first cycle after it
   * - ``freed_array``
     - Pointer switch, the 1 us wait, and reuse of the freed array under
       hot-bank traffic
   * - ``random``
     - Random tables, traffic and APB reads

Release 1.1 signs off with a wider testbench, patched into a copy of the one
above (``eco/bench.patch``), since its sign-off draws other mutants. It adds
one run and widens three.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Purpose in release 1.1
   * - ``bank_sweep``
     - In every bank of every level, a leaf for each single-bit codeword
       error position, next hops and their complements, both kinds of no
       route, every cause of status 3, double errors in a leaf and a pointer,
       and pointers on to the next level, all walked from one VRF, with the
       counters and ``TABLE_ECC`` read back
   * - ``hotbank``
     - Also a lone walk through the hot bank after each hot window, which
       must take the conflict-free latency of 22 cycles
   * - ``table_error``
     - Also every root pointer switched twice from valid to cleared under
       traffic on its VRF, the cleared pointer naming another leaf
   * - ``core_reset``
     - Also a table read started as ``rst_n`` falls, which must end with
       ``pslverr`` and no data, and a write that ended without ``pslverr``
       across a reset, which must read back as written

The project's own scripts measure what sign-off does not: utilization, pin
sides, macro orientation, keep-outs, routing layers, the scan chain flush, the
four-state reset check, the clock-trunk layer share, the reserved-track count,
the SLVT share, skew and insertion delay, and the timing with the top's wires
on the reserved tracks. The block is flat, so there is no hierarchy for flat
timing to join.

Layout results
==============

Placed timing at SS, with scan flops, clock gates, derates and uncertainty,
must come within about 5% of the period (a worst slack of -43 ps or better)
before the netlist is taken as done. The figures below are the flow's own
timing on extracted wires from the layout of commit 5a8bd80 (run r07), not
sign-off's. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Worst setup slack at SS (ps)
   * - Placement, before the clock tree
     - +27.0
   * - Clock tree
     - +0.2
   * - Global routing
     - +1.2
   * - Final, after detailed routing and repair
     - +2.5

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item at the final stage
     - Measured
   * - Outline (um)
     - 527.04 x 423.36
   * - Area with macros (um2)
     - 124,361 (57% of the core)
   * - Total negative slack at SS (ps)
     - 0
   * - Worst hold slack at FF (ps)
     - +13.5
   * - Router violations
     - 0
   * - Global-route overflow
     - 0
   * - SLVT share of cells
     - 0%
   * - Shapes on reserved M7 tracks
     - 0

Global routing ends with 4 gcell edges above the 20% adjusted capacity, all
with free tracks, and no edge overflows. The SLVT share and the reserved
tracks are counted by the layout reports (``make check-layout``).

The top routes its own wires on the reserved M7 tracks, and each block wire
on M7 has one of them beside it. Extraction with a wire on every reserved
track gives 0.141 fF of coupling for each um of block M7, nearly the kit's
whole M7 figure of 0.147 fF/um. The clock tree is therefore built with that
coupling counted once on M7, since the top keeps its nets quiet beside the
block's clock wires, and the slew and setup repairs at global routing count
it twice, for a neighbour switching the other way. Hold is repaired without
it, where hold is worst.

The scan-enable tree is repaired with its case analysis lifted, once after the
clock tree and again after global routing. Repair with ``scan_en`` held
constant never sees the slew on that tree, and it had left 23,101 enable pins
at up to 141 ps.
