r16: release 1.1 ECO, the top's nets switching beside the clock wires
=====================================================================

Release 1.0 asks the top to keep its nets quiet on 1,372 reserved spans beside
the block's M7 clock wires. With the couplings to the top's wires counted twice
on the clock nets too (case ``clock_x2`` of ``make reserved-coupling``), its
final layout (run r15) misses setup by 2.5 ps and hold by 1.7 ps, and 43 pins
exceed their slew limits. This run is the ECO that removes the quiet-span
requirement, as a script on the release 1.0 database (``eco/clock_coupling.tcl``,
``make eco``).

Cause
-----

All 43 pins are on clock nets with long M7 runs. With the top's wire beside
every block M7 wire switching the other way, M7 carries about 0.38 fF per um
against 0.15 fF with the tracks empty, and at 12.5 ohm per um the wire itself,
not its driver, sets the far-end slew: a BUFx24 in place of the BUFx12f
repeater on an SRAM riser brought its far pins only from 79.1 to 71.6 ps.
The pins, from the ``clock_x2`` case on the layout of run r15:

.. list-table::
   :header-rows: 1

   * - Nets
     - Driver
     - Wire
     - Pins over the limit
   * - ``sram_clock_repeater_N_net``, the ten with two SRAM clock drivers
     - BUFx12f repeater
     - 83 um of M7, 10.5 um of M6
     - 20 driver inputs, 78.5 to 79.1 ps
   * - ``sram_clock_repeater_N_net``, the ten with one
     - BUFx12f repeater
     - 83 um of M7, 3.5 um of M6
     - 10 driver inputs, 70.3 to 71.4 ps
   * - ``clknet_1_0_0_clk``, root chain
     - BUFx24
     - 110.0 um of M7, 15.5 um of M6
     - ``clkbuf_2_0_0_clk/A``, 110.7 ps
   * - ``clknet_0_clk``, root chain from the pin
     - BUFx24
     - 95.9 um of M7
     - ``clkbuf_1_0_0_clk/A``, 75.6 ps
   * - ``clknet_0_pclk``, ``clknet_1_0_0_pclk``
     - BUFx24, BUFx12f
     - 97.4 and 71.6 um of M7
     - 76.5 and 84.7 ps
   * - ``clknet_5_0_0_clk``, six loads
     - BUFx12f
     - 85.1 um of M7, 49.5 um of M6
     - ``sram_clock_mouth_0`` and two tree buffers, 70.4 to 76.2 ps
   * - four capture-gate outputs
     - ICGx5 to ICGx6p67DC
     - 22.6 to 32.3 um of M7
     - GCLK 45.4 to 54.3 ps (limit 45)
   * - ``clknet_leaf_8_clk``, ``clknet_leaf_10_clk``
     - BUFx24, BUFx16f
     - 65.2 and 37.4 um of M7
     - capture-gate CLK 50.7 and 47.3 ps

The setup miss is the output path to ``scan_out[10]`` (-2.5 ps), whose
launch register's clock had slowed with the tree. The hold misses are at the
address pins of the SRAM of level 0, bank 1 (-1.7 ps), whose clock comes down
the slowed SRAM chain, and at two request registers of the ports (-1.1 ps).

Fix
---

The ECO reads the release 1.0 final database and changes only clock drivers,
adds buffers and reroutes nets; every cell of release 1.0 stays where it
stands. Each round extracts with a wire on every reserved track, folds the
couplings into ground (twice on every net, clock nets included, and the
block's wires crossing the top's wires twice as well), mends the clock nets
whose pins pass 98% of their limit there or 95% with the tracks empty, repairs
setup and hold, and routes the changes incrementally. Three attempts were
made, each after reading the paths of the one before.

1. Every riser of 70 um or more over the aim got a buffer halfway, and
   shorter clock nets went below M7. The slews came down, but the SRAM chains
   got two or three buffers more than the registers they feed. The SRAM of
   level 0, bank 1 was clocked at 673.4 ps against 594.5 ps before, and its
   read paths missed setup by 23.9 ps with the couplings doubled. The check
   also missed the clock-gate outputs, since it looked only at input pins.
2. Size came first: the SRAM clock drivers took BUFx12, whose input is half
   that of BUFx16f (their SRAM clock pins had 25 to 32 ps against 45 ps), drivers
   took the largest size that fits where they stand, and only then were risers
   buffered. All slews were met, but ``clknet_5_0_0_clk`` was buffered for
   three of its six loads, which put SRAM chain 0 two buffers behind
   (setup -9.7 ps at level 0, bank 1) and the port registers' branch one stage
   later, so that the hold repair padded the request paths (setup +8.1 ps with
   the tracks empty).
3. A riser is buffered only where every load passes the aim, so that a whole
   branch moves together; other nets with 20 um or more of M7 go below it.
   ``clknet_5_0_0_clk`` and three leaf nets went below M7, and the
   crossings were counted twice in the repair's case as well. This met every
   case.

The final ECO report (``build/eco/reports/clock_eco.rpt``)::

    round 0 x2c   over limit  43  over aim  53  setup     6.4 ps  hold    -1.4 ps
    round 1: 34 clock nets over their aim
    round 1: clknet_0_clk: riser (M7 95.9 um) buffered by clock_riser_0144830 at 242.5 50.5 um
    round 1: clknet_5_0_0_clk: below M7 (M7 85.1 um)
    round 1: sram_clock_repeater_0_net: load sram_clock_driver_0_0 to BUFx12_ASAP7_75t_L
    round 2: sram_clock_repeater_0_net: riser (M7 83.4 um) buffered by clock_riser_4146523 at 39.8 377.7 um
    round 2 empty over limit   0  over aim   0  setup    16.9 ps  hold    13.0 ps
    round 2 x2c   over limit   0  over aim   0  setup     1.8 ps  hold     6.0 ps
    round 2 x2    over limit   0  over aim   0  setup    10.9 ps  hold    10.4 ps
    round 2 x1    over limit   0  over aim   0  setup    10.9 ps  hold    10.4 ps
    round 2 x0    over limit   0  over aim   0  setup    17.4 ps  hold    13.1 ps
    cells of release 1.0: 0 moved, 35 resized, 0 removed; 1285 cells added; router markers left 0
    met in all five cases

In all, 14 buffers went on risers (the two root chains of ``clk`` and
``pclk`` and the ten SRAM risers with two drivers), 30 SRAM clock drivers
took BUFx12, three capture gates took ICGx8DC and two leaf drivers BUFx24 in
room beside them, seven clock nets went below M7, and the repairs added 1,271
cells, most of them hold buffers. The ECO stage took 277 s at four threads.

Results
-------

``make eco-reserved-coupling`` on the ECO's final layout (``clock_x2`` is now
a pass condition; ``crossing_x2`` counts the crossings twice on top of it)::

    case         setup_wns  hold_wns  m7_clock m7_signal slew_over
    normal            16.8      13.0      54.6      54.5         0
    filled            10.6      10.5      57.0      56.4         0
    filled_x2         10.6      10.5      57.0      69.9         0
    filled_x0         17.4      13.1      55.5      55.0         0
    clock_x2           2.1       5.8      68.5      69.9         0
    crossing_x2        1.8       6.3      68.5      69.9         0
    reserved-coupling: done in 72 s, exit 0

The same check on the release 1.0 layout fails, as it must::

    with clock couplings scaled by 2 too: setup -2.5 ps, hold -1.7 ps, 43 pins over their slew limit
    Error: reserved_coupling.tcl, 314 limits missed: clock_x2 (setup -2.5 ps, hold -1.7 ps, 43 pins over their slew limit)
    reserved-coupling: done in 71 s, exit 1

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0 setup (ps)
     - 1.1 setup (ps)
     - 1.0 hold (ps)
     - 1.1 hold (ps)
     - 1.0 pins over
     - 1.1 pins over
   * - tracks empty (``normal``)
     - +31.3
     - +16.8
     - +12.7
     - +13.0
     - 0
     - 0
   * - couplings once (``filled``)
     - +30.2
     - +10.6
     - +8.3
     - +10.5
     - 0
     - 0
   * - twice on signals, once on clocks (``filled_x2``)
     - +6.2
     - +10.6
     - +8.3
     - +10.5
     - 0
     - 0
   * - not at all (``filled_x0``)
     - +28.7
     - +17.4
     - +11.6
     - +13.1
     - 0
     - 0
   * - twice on clocks too (``clock_x2``)
     - -2.5
     - +2.1
     - -1.7
     - +5.8
     - 43
     - 0
   * - and crossings twice (``crossing_x2``)
     - +6.1
     - +1.8
     - -1.1
     - +6.3
     - 43
     - 0

On release 1.0, ``crossing_x2`` reads better than ``clock_x2`` on setup: the
output path to ``scan_out[10]`` is timed against the register that the
constraints take as reference, and a few femtofarads more moved that choice
and its clock's common path. Setup with the tracks empty fell from +31.3 to
+16.8 ps, since the root
chains of ``clk`` gained two buffers and the hold buffers of the filled cases
lengthen some port paths. ``make eco-check-layout``: 96.9% of the clock-trunk
wire on M6 and M7 (98.2% in 1.0), 0 shapes on reserved tracks, 0% SLVT, port
registers within 8.4 ps of their clock's mean.

Crossings
---------

The extraction gives a block wire on M6 that crosses a top wire on M7 no
coupling, only more ground capacitance: with the top's wires in, 124,977 block
nets gain 2,701 fF in all, at most 1.74 fF on a net (``clknet_5_0_0_clk``
gains 1.07 fF of 15.2 fF). Every case but ``crossing_x2`` counts that gain
once. ``crossing_x2`` adds it a second time on top of ``clock_x2``, and still
meets every limit. The block's M8 carries only its supply, whose crossings
with the top's wires load no signal of the block.

What went unchecked
-------------------

The ECO's figures come from the layout tool's extraction. Sign-off extracts
the tracks empty only; its figures are in the run that signs the ECO off.
``clock_x2`` and ``crossing_x2`` leave 2.1 and 1.8 ps of setup, on the SRAM
read paths of level 4, bank 0 and on the output path to ``scan_out[10]``,
whose budget moves by several ps with the register that the constraints take
as reference.
