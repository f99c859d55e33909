=============================
Harare-LPM Integration Notes
=============================

Harare-LPM is delivered as a hard block, closed flat on ASAP7 at end-of-life
conditions. It uses M1 to M7 for signals and M8 and M9 for power only, and it
leaves every third M7 track free for the top's own routing. This document
gives what you need to place it, connect it and time it at the top. The ports
and registers are specified in the Harare-LPM Interface, and the budgets are
derived in the Harare-LPM Specification.

Outline and placement
=====================

The block is built with six banks at each trie level, which puts 30 SRAM
macros in two rows of 15. The outline is 527.04 x 423.36 um (61 x 49 steps of
8.64 um) with the origin at its lower left corner, as set at RTL freeze. The
LEF abstract gives the exact figure.

Place the block in orientation R0, with its origin on the top's 8.64 um grid.
That grid is a whole number of sites, rows and M4 to M9 pitches, so the
block's rows and tracks line up with the top's, and so does the list of
reserved tracks. Other orientations move the pins and the reserved tracks
against the top's plan and are not supported.

Keep the kit's track phase at the top. The block's M7 tracks lie at
x = 0.016 + 0.064 n um from its origin, the kit's M7 pitch and offset. A track
grid is the sequence offset + n x pitch, so two grids with the same pitch line
up only if their offsets differ by a whole number of pitches (PDVerse PnR
Interview Handbook, question "What do routing-track pitch and offset mean?",
Technical Explanation). Because 8.64 um is 135 M7 pitches, an origin on the
8.64 um grid keeps the phase. In DEF the block's M7 tracks are a TRACKS X
statement, which lists x coordinates of vertical lines (LEF/DEF 5.8 Language
Reference, DEF section Tracks; LEF section Layer, PITCH and OFFSET).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 40

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``req{p}_*`` and ``req{p}_ready``
     - west
     - M4
     - Within the height of the logic band between the macro rows
   * - ``res{p}_*``
     - east
     - M4
     - Within the height of the logic band
   * - APB, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - Only within the x ranges of the bottom macro row's channels
   * - ``clk``
     - south
     - M5
     - At a central channel of the bottom row
   * - Supplies
     - top
     - M9
     - The M9 straps of the block's grid

The exact pin shapes are in the LEF abstract. The request neighbour sits
next to the west edge and the result consumer next to the east edge. Every
signal port has a buffer next to its pin inside the block, so you can drive
and load the pins as ordinary cell pins.

Reserved M7 tracks
==================

The block keeps every third M7 track free for the top, at x = 0.016 + 0.192 k
um from the block origin, for k = 0 to 2744 (2,745 tracks). They are the
kit's M7 tracks n = 3k, counted from the block origin with the kit's pitch
(0.064 um) and offset (0.016 um). The floorplan script writes the list from
the outline, and it is handed over as ``reserved_m7_tracks.txt``. Add the
block's x position to each entry to get the top's coordinates.

Each reserved track is covered inside the block by a routing blockage of one
minimum-width wire, 0.032 um, over the full height, and the power grid's M7
straps sit on free tracks only. You can route a minimum-width M7 wire on any
reserved track across the block. Do not use wider wires there, because the
block's wires on the neighbouring tracks keep only the minimum spacing. The
routed block holds no shape on a reserved track, and neither does the LEF
abstract, whose M7 obstructions follow the block's own shapes. The
reserved-track check counts both.

Route your own nets on the reserved tracks as you like, switching or not.
Releases 1.1 and 1.2 of the block are closed with a wire on every reserved
track whose couplings to the block count twice on every block net, clock nets
included, as for a neighbour switching against them (runs r16, r17 and r19). Release 1.0 was
not, and asked you to keep your nets quiet beside its M7 clock wires; that
list is gone. ``make eco-1.2-reserved-coupling`` (``make
eco-reserved-coupling`` for release 1.1) times the block in these cases,
and fails unless the first five meet every limit. The last case bounds a
coupling that the others count once: a block wire on M6 that crosses your
wire, which the extraction gives as ground capacitance only (2,701 fF over
124,977 nets, at most 1.74 fF on one). It counts those crossings twice on top
of the clock case. The block's M8 carries only its supply.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Extraction (``make eco-1.2-reserved-coupling``, release 1.2, run r19)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst M7 clock slew (ps)
     - Pins over limit
   * - Tracks empty
     - +15.8
     - +13.0
     - 54.6
     - 0
   * - Your wires, couplings once
     - +9.6
     - +10.5
     - 57.0
     - 0
   * - Your wires, twice on signal nets, once on clock nets
     - +9.6
     - +10.5
     - 57.0
     - 0
   * - Your wires, couplings not counted (as for nets switching with the block's)
     - +16.4
     - +13.1
     - 55.5
     - 0
   * - Your wires, twice on every net
     - +2.1
     - +5.8
     - 68.5
     - 0
   * - As above, and M6 crossings twice
     - +1.8
     - +6.3
     - 68.5
     - 0

Power
=====

The block's supply pins are the M9 straps of its grid. The grid runs from the
kit's M1 and M2 rails through M5, M6 and minimum-width M7 straps to M8 and M9
meshes. Connect the top's grid to every M9 strap.

The block's own static IR drop, from its M9 pins to the cells, is 1.04% on
VDD and 1.08% on VSS (sign-off runs r15 for release 1.0, r17 and r18 for 1.1, r21 for 1.2, TT, with the activity of the
testbench's ``workload`` run and the supplies ideal at the M9 pins). Drops
add through the hierarchy, so of the 3% rail budget the top keeps 1.96% on VDD and 1.92% on VSS for
its own grid from the bumps to the block's pins.

The requirements assume 1.5 mW for each SRAM macro. The power and IR runs
took the SRAM's Liberty instead, which gives 1.345 pJ on each clock edge:
3.23 mW a macro at 1.15 GHz in the ``workload`` run, 96.9 mW for the 30
macros. That is over twice the assumption, and the grid is sized for it.
Plan the top's grid on these figures. They rest on the SRAM's typical-only
view and are estimates.

Release 2.0 gates the SRAM clocks and most register groups, so its power
follows the traffic. Plan the top's grid on release 2.0's traffic window,
the sustained lookups of the ``workload`` run, where each macro draws about
1.9 mW at a bank duty of 0.56. That is still above the requirements' 1.5 mW
a macro, and a bank cannot be busy less at the required throughput. When the
table is being written and the lookups are idle the block draws less. Release
1.2's figures are given beside it for comparison. Release 2.0's figures come
from ``make signoff`` on a clean checkout (run r30). The whole-run figure
is an earlier layout's (run r25), not measured again.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item at TT, traffic window of ``workload``
     - Release 2.0 (run r30)
     - Release 1.2 (run r22)
   * - Block power at 1.15 GHz
     - 108.5 mW
     - 172.2 mW
   * - Of it in the 30 SRAMs
     - 57.2 mW
     - 97.8 mW
   * - Static IR drop, worst rail, from the M9 pins
     - 0.53% of the TT supply (3.7 mV)
     - 1.08% of 0.63 V (7.5 mV)
   * - Block power on the whole run, mostly table writes
     - 48.9 mW
     - 152.9 mW

On the whole ``workload`` run, mostly table writes, release 1.2 gave these
figures:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item (sign-off of release 1.2, runs r20 and r21; release 1.1 the same)
     - Figure
   * - Block power at 1.15 GHz, TT
     - 152.9 mW, of which 96.9 mW in the 30 SRAMs
   * - Static IR drop on VDD, from the M9 pins
     - 1.04% of 0.63 V
   * - Static IR drop on VSS, from the M9 pins
     - 1.08% of 0.63 V

Clocks
======

``clk`` and ``pclk`` are asynchronous. Inside the block ``clk`` is buffered
from a root at the ``clk`` pin and ``pclk`` has a small tree of its own. The
port budgets count from the clock arrival at the block's registers, so the
block's insertion delay cancels at its ports only if the top balances to it.
Balance the top's tree so that the clock reaches the block's ``clk`` pin
earlier than the neighbours' registers by the block's insertion delay.

The table gives the mean of the latest clock arrival over the block's
registers, from the clock pin, as the final stage's clock report measures it
with the reserved tracks empty (release 1.1, run r17). With your wires on the
reserved tracks the ``clk`` arrivals at SS are 29 to 53 ps later, and 73 to
131 ps later with their couplings counted twice.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Insertion delay at SS (ps)
     - Insertion delay at FF (ps)
   * - ``clk``, mean latest arrival at the registers
     - 439.5
     - 276.4
   * - ``clk``, mean latest arrival at the SRAM clock pins
     - 494.6
     - 313.1
   * - ``pclk``, mean latest arrival at the registers
     - 230.7
     - 139.3

Release 2.0 has a new tree, with gates on most register groups and on every
SRAM. On its layout with the ready mend the layout report
(``checks/clock_skew.py``) gives a mean arrival of 445.2 ps at SS and
277.1 ps at FF at the registers, and 478.3 ps and 303.7 ps at the SRAM clock
pins (run r28). Take its views' figures for the top's balance.

The block's own constraints take one register whose arrival lies nearest the
mean as the reference of every port budget. The hand-off constraints write
that register's early and late arrivals as numbers into the port delays, with
the SS files on the extraction with the top's wires and the FF files on the
one without. Their headers name the register and give the arrivals.

Port budgets
============

The block's ports leave the top these budgets, counted from the reference
clock arrival at the block's registers. Hold is checked against an outside
delay of 0 ps, so data at an input must not change before that arrival. The
hand-off constraints hold the same budgets as plain numbers.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Direction
     - Budget outside the block
   * - ``req{p}_valid``, ``_vrf``, ``_dst``, ``_tag``
     - in
     - 390 ps from the neighbour's clock edge to the pin
   * - ``req{p}_ready``
     - out
     - 390 ps from the pin to the neighbour's register
   * - ``res{p}_*``
     - out
     - 350 ps from the pin to the consumer's register
   * - APB ports
     - in and out
     - 5 ns against ``pclk``
   * - ``scan_in``, ``scan_out`` and all ports in shift mode
     - in and out
     - 40% of the 10 ns shift period

``res{p}_valid`` has no back-pressure, so the consumer must take a result in
every cycle that it is valid.

Control plane
=============

Two rules of the Harare-LPM Interface bind the software that writes the
table:

* Throughput depends on placement. Traffic that meets one array runs at one
  lookup a cycle at that level, so spread the arrays over the banks as the
  section Bank conflicts says.
* Changes must be made before the old path is broken, and a freed array must
  not be written again until 1 us after the write that freed it completed, as
  the sections Changing a route and Freed arrays say.

Reset and power-up
==================

Each reset enters its own synchroniser, and the logic behind it resets
synchronously, so its clock must run while the reset is asserted. A pulse
that no rising edge of its clock samples has no effect. Your reset generators
must meet these minimum widths:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - none
     - Any pulse that a ``clk`` edge samples resets the core, and
       ``req{p}_ready`` is 0 while the port logic is in reset. Hold it low for
       a full ``clk`` cycle if the reset must take effect.
   * - ``presetn``
     - two ``pclk`` cycles
     - After a pulse seen at one edge only, a synchroniser whose first stage
       resolves a cycle late can let a read in the first cycle after the
       pulse complete with the data of the read that the reset abandoned.
   * - both, at power-up
     - ``presetn`` three ``pclk`` cycles, and ``rst_n`` low until then and
       for at least eight ``clk`` cycles
     - The core reset must not end before the APB reset has taken effect.
       Otherwise the answer toggle of the clock crossing, which has no reset,
       can hold an unknown value, and an APB access to the core can hang or
       an operation that was never requested can run.

The two resets can then be released in either order. Each reset alone does
the following (the Harare-LPM Interface, section Reset, gives the cycle
counts):

* ``rst_n`` closes ``req{p}_ready``, drops the requests in flight without a
  result, and clears every root pointer's valid bit. The table entries and the
  ``bank`` and ``base`` fields of the root pointers stay, so lookups return
  status 1 until you write the root pointers again. APB local registers keep
  working, and core accesses pending at the reset end with ``pslverr``.
* ``presetn`` resets the APB side only. Lookups, the error counters, the
  table and the root pointers are not affected. An access in progress is
  abandoned, and a table or root write is either written whole or not at
  all. Until the reset takes effect, an access answered just before the fall
  can drive ``pready`` for up to three cycles with ``psel`` already 0.

The SRAM contents are undefined after power-up. Write every entry that a
valid root pointer can reach before you set that pointer's valid bit.

Scan
====

Hold ``scan_en`` at 0 in functional mode. In shift mode both clocks run at
10 ns and ``scan_en`` is 1. The block has 16 chains, chains 0 to 14 on
``clk`` and chain 15 on ``pclk``, each from ``scan_in[i]`` to ``scan_out[i]``.
``scan_chains.txt`` lists each chain's flops in shift order with their
polarity, and the shift-mode constraints are the ``shift`` files of the
hand-off constraints. Every chain starts at the flop nearest its ``scan_in``
pin and ends at the flop nearest its ``scan_out`` pin.

Hand-off views
==============

``make eco-1.2-views`` builds the views of release 1.2 from the routed block
into ``build/eco_1_2/views``, and ``make eco-1.2-check-views`` times the
constraints and the models against the netlist. ``make eco-views`` and
``make eco-check-views`` do the same for release 1.1 in ``build/eco/views``,
and ``make views`` and ``make check-views`` for release 1.0 in
``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents and source
   * - ``harare_lpm.gds``
     - The merged GDS that sign-off reads: the routed layout with the
       standard cells merged. The SRAMs stay references to
       ``fakeram7_2048x39``, which has no layout in the kit.
   * - ``harare_lpm.lef``
     - Outline, pins on their planned edges and layers, supply pins, and
       obstructions that follow the block's own shapes. Its M7 obstructions
       are written without merging and without the reserved-track
       blockages, so every reserved track stays open across the block.
   * - ``harare_lpm_ss.lib``
     - Timing model at SS, written with the SS corner alone and without the
       port driving cell, on the extraction with the top's wires on every
       reserved track (their couplings counted once, as ground)
   * - ``harare_lpm_ff.lib``
     - Timing model at FF, written with the FF corner alone and without the
       port driving cell, on the extraction with the tracks empty
   * - ``harare_lpm.v``
     - The scan-inserted netlist of the routed block
   * - ``harare_lpm.spef``, ``harare_lpm_filled.spef``
     - Parasitics with the tracks empty (used at FF), and with the top's
       wires on the reserved tracks folded into ground capacitance (used at
       SS), both from the kit's one set of RC rules
   * - ``constraints/harare_lpm_{func,shift}_{ss,ff}.sdc``
     - Constraints for each mode and corner, plain SDC that needs only the
       Liberty: clocks, uncertainties, case analysis, port budgets as
       numbers, the reset and crossing bounds, and the OCV and aging derates
   * - ``reserved_m7_tracks.txt``
     - The reserved M7 tracks of the outline. Release 1.0 also listed the
       spans beside its clock wires that the top had to keep quiet (the views
       of ``make views``); releases 1.1 and 1.2 need no such list.
   * - ``scan_chains.txt``
     - Order, length and polarity of the 16 scan chains

Use the models with the constraints of their own corner, and keep the
derates. The models' setup and hold arcs carry the derates already, but their
clock-to-output arcs and clock insertion do not, and without the derates they
are up to 106 ps optimistic for setup (2.5 to 6.7 ps safe with them, release
1.1). The models also read the reset bounds too loosely by the clock
insertion delay (355 ps for ``rst_n``), so time ``rst_n`` and ``presetn`` on
the netlist. The models are written in the functional mode only. SRAM arcs
come from a typical-only view, so they are estimates and carry the SRAM
derate.

The scripts that derive the grade's Liberty set from the installed kit are in
``grade/``. ``make grade`` runs them into ``build/grade/lib``. To run them on
their own from the installed kit, for each corner (SS, TT, FF):

.. code-block:: sh

   tclsh grade/derive_liberty.tcl -kit $FLOW_HOME/platforms/asap7/lib/NLDM -corner SS -out DIR
   tclsh grade/check_liberty.tcl -set DIR
