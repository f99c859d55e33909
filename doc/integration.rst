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
um from the block origin, for k = 0 to 2744 (2,745 tracks). A script
writes the list from the outline when the floorplan is built, and it is handed
over with the views. Add the block's x position to each entry to get the top's
coordinates.

Each reserved track is covered inside the block by a routing blockage of one
minimum-width wire, 0.032 um, over the full height. You can route a
minimum-width M7 wire on any reserved track across the block. Do not use wider
wires there, because the block's wires on the neighbouring tracks keep only
the minimum spacing. The routed block holds no shape on a reserved track,
which its own check counts.

Keep your nets quiet on the reserved spans beside the block's M7 clock wires,
listed in ``quiet_tracks.txt`` with the views (1,427 spans, 9,259 um in all,
0.8% of the reserved track length). A supply net, a static net or no wire
there is fine. The block's clock timing counts a neighbour there once, and a
wire switching against the clock would shift the block's clock arrivals. On
the other reserved spans, the block's signal slews and setup were repaired
with a neighbour switching the other way, but 30 pins can still exceed the
70 ps slew limit by up to 41 ps in that worst case (run r07).

Power
=====

The block's supply pins are the M9 straps of its grid. The grid runs from the
kit's M1 and M2 rails through M5, M6 and minimum-width M7 straps to M8 and M9
meshes. Connect the top's grid to every M9 strap.

The block holds its own static IR drop within 3% on each rail, measured from
its M9 pins. Drops add through the hierarchy, so this share counts against
the chip's budget, and the top's drop from the bumps to the block's pins must
fit in what is left. The 30 SRAMs draw about 3.1 mW each at 1.15 GHz on the
kit's figures, not the 1.5 mW that the requirements assume, so plan the top's
grid on the figures below. Figures that rest on the SRAM's typical-only view
are estimates.

The table gives the layout flow's own static estimate at placement, at SS with
the tool's default activity (layout flow at commit 28600ef), and sign-off's
figures on the layout of commit 5a8bd80 (run r08), at TT with the activity of
the testbench's ``workload`` run, with the IR drop fed at the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Layout flow estimate
     - Sign-off
   * - Block power at 1.15 GHz (mW)
     - 265
     - 153.6, of which 96.9 in the SRAMs
   * - Static IR drop on VDD, from the M9 pins (% of supply)
     - 1.31
     - 0.90
   * - Static IR drop on VSS, from the M9 pins (% of supply)
     - 1.31
     - 1.10

Clocks
======

``clk`` and ``pclk`` are asynchronous. Inside the block ``clk`` is buffered
from a root at the ``clk`` pin and ``pclk`` has a small tree of its own. The
port budgets count from the mean clock arrival at the block's registers, so the
block's insertion delay cancels at its ports only if the top balances to it.
Balance the top's tree so that the clock reaches the block's ``clk`` pin
earlier than the neighbours' registers by the block's insertion delay.

Balance the top to the insertion delays in the table. They are the mean
arrival at the block's registers, measured from the clock pin by the layout
reports of the final stage (layout of commit 5a8bd80, run r07).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Insertion delay at SS (ps)
     - Insertion delay at FF (ps)
   * - ``clk``, mean arrival at the registers
     - 402.6
     - 254.8
   * - ``pclk``, mean arrival at the registers
     - 196.2
     - 120.3

Port budgets
============

The block's ports leave the top these budgets, counted from the mean clock
arrival at the block's registers. Hold is checked against an outside delay
of 0 ps, so data at an input must not change before that arrival.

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

Assert both ``rst_n`` and ``presetn`` at power-up, with both clocks running.
The flops reset synchronously, so a reset has no effect while its clock is
stopped. The two resets must overlap:

* Hold ``presetn`` low for at least three ``pclk`` cycles.
* Keep ``rst_n`` low until ``presetn`` has been low for those three cycles,
  and for at least eight ``clk`` cycles.

The two resets can then be released in either order. A reset in operation
must also be long enough for its synchroniser. Hold ``rst_n`` low for at least
three ``clk`` cycles and ``presetn`` for at least two ``pclk`` cycles. If the core reset ends
before the APB reset has taken effect, the answer toggle of the clock
crossing, which has no reset, can hold an unknown value, and an APB access to
the core can hang or an operation that was never requested can run.

The SRAM contents are undefined after power-up. Write every entry that a
valid root pointer can reach before you set that pointer's valid bit. A core
reset keeps the table and the bank and base of every root pointer, but clears
every valid bit, so rewrite the root pointers after it. The effect of each
reset alone is given in the Harare-LPM Interface, section Reset.

Hold ``scan_en`` at 0 in functional mode. In shift mode both clocks run at
10 ns. The block has 16 chains, chains 0 to 14 on ``clk`` and chain 15 on
``pclk``, and their order and lengths are given with the netlist.

Hand-off views
==============

``make views`` builds these views from the routed block into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``harare_lpm.gds``
     - The block's layout with the standard cells merged. The SRAMs stay
       references to ``fakeram7_2048x39``, which has no layout in the kit.
   * - ``harare_lpm.lef``
     - Outline, pins, supply pins and obstructions that follow the block's
       own shapes, so the reserved M7 tracks stay open
   * - ``harare_lpm_ss.lib``, ``harare_lpm_ff.lib``
     - Timing models at SS and FF, each written in a session with only its
       corner loaded and without the port driving cell
   * - ``harare_lpm.v``
     - The scan-inserted netlist of the routed block
   * - ``harare_lpm.spef``
     - Parasitics of the routed block, from the kit's one set of RC rules
   * - ``constraints/``
     - Constraints for the functional and shift modes, with the aging
       derates
   * - ``reserved_m7_tracks.txt``, ``quiet_tracks.txt``
     - The reserved M7 tracks of the outline, and the spans beside the
       block's clock wires that you keep quiet
   * - ``scan_chains.txt``
     - Order, length and polarity of the 16 scan chains

The scripts that derive the grade's Liberty set from the installed kit are in
``grade/``. SRAM arcs in the timing models come from a typical-only view, so
they are estimates and carry the SRAM derate.
