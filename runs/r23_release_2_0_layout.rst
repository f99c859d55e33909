r23: release 2.0's first layouts
================================

Release 2.0's RTL (84,381 synthesized cells, 660 clock gates) was laid out
with the flow's own scripts in ``build/flow_2_0``, and release 1.1's clock
coupling repair then ran on the final database as a stage of its own in
``build/release_2_0``. Each layout reached the final stage in about seven
minutes at eight threads, and the repair took about ten more. Four layouts
decided the SRAM clock chain, the pins and the repairs after the clock
repair.

SRAM clock chain
----------------

The first layout kept release 1.2's chain (a mouth buffer, one repeater
halfway up the 160 um M7 riser) with each SRAM's gate halfway between the
chain and the macro pin, where release 1.2 had its leaf buffer. The macro
clock arrived about as in release 1.2 (58 ps after the register mean at the
clock tree stage), but the gate's 5.75 fF clock pin at the top of an 83 um
riser broke the clock pin limit, as the review's finding P1 foretold::

    empty over: u_level1.g_bank[0].u_bank.u_sram_gate.u_cell/CLK   45.00   60.70  -15.70 (VIOLATED)
    x2c over: u_level2.g_bank[0].u_bank.u_sram_gate.u_cell/CLK   45.00   99.35  -54.35 (VIOLATED)

The clock repair added a buffer halfway up each riser, which made the macro
clock 15 ps later, and two gate outputs stayed 0.1 ps over 45 ps with no
larger gate left. With the top's wires in and the clock couplings counted
twice, setup missed by 4.4 ps. The second layout gave the chain a second
repeater, started it a tree level higher and put each gate against the
macro's halo beside its clock pin, which brought every gate output under the
limit. The clock repair then found the upper repeaters held and moved their
nets below M7, where the gate pins rose to 55 ps. The third layout made both
repeaters ``BUFx24``, whose input is no larger than the mouth's, at two
fifths and three quarters of the riser, and every gate pin then met its
limit in every case before the clock repair.

Pins
----

A partial sign-off of the third layout (run r24) failed ``frozen``: the
floorplan's pin placer had placed 376 of 411 pins elsewhere than in release
1.2, since it follows the netlist. ``flow/pins_from_def.py`` now lists
release 1.2's pins from its final DEF into ``flow/release_1_2_pins.txt``, and
the floorplan copies them when ``PIN_FILE`` names that list. The fourth
layout's pins, supply pins and outline equal release 1.2's.

Repair after the clock repair
-----------------------------

The clock repair moves the tree's arrivals and repairs no data path, and on
the third layout it left setup at -14.1 ps with the clock couplings counted
twice (read data of level 1 bank 2 into its capture register) and -3.5 ps
with the signal couplings alone (port 3's credit input path). The flow's own
repair with the top's wires (the stage after detailed routing) now runs once
more after the clock repair, with the clock couplings counted twice for
setup (``ECO_SETUP_REPAIR``). On the fourth layout it took setup with the
clock couplings twice from -12.9 ps to +5.2 ps in one round.

Two clock risers stayed over 70 ps there: the clock repair had moved the
``pclk`` root riser and one SRAM chain's feed below M7, where no lever was
left. The repair after it may now split such a clock wire, lifting the hold
on the chain's mouth for the insertion. The trunk share then fell to 89.4%,
since the clock repair moves trunk nets below M7. With ``CLOCK_ECO_KEEP_TRUNK``
the clock repair buffers a trunk net instead. Buffering the over-aim loads of
a trunk net whose other loads met their aim (the fifth layout) put a port
branch a stage behind, and a port register lay 36.2 ps from the mean, over
its 30 ps limit. The sixth layout buffers only trunk nets whose loads all
break their aim, as the ``pclk`` root's one load does, and leaves the rest
to the repair's own rules.

Sixth layout
------------

The sixth layout is release 2.0's (commit ``f41be5b``). Its reserved-track
timing (``make reserved-coupling-2.0``)::

    case         setup_wns setup_tns  hold_wns  hold_tns  m7_clock m7_signal slew_over
    normal            32.1       0.0      12.7       0.0      55.1      59.8         0
    filled            22.7       0.0      12.1       0.0      57.6      61.1         0
    filled_x2         22.7       0.0      12.1       0.0      57.6      69.7         0
    filled_x0         32.4       0.0      12.4       0.0      53.8      58.9         0
    clock_x2          14.5       0.0      11.8       0.0      64.9      69.7         0
    crossing_x2       16.0       0.0      11.8       0.0      64.9      69.7         0

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout, final stage
     - Setup (ps)
     - Hold (ps)
     - Trunk
     - Port skew (ps)
   * - First, before the clock repair
     - +23.4
     - +13.5
     - 92.4%
     - 12.6
   * - Third, after the clock repair
     - +1.1
     - +13.8
     - 92.0%
     - 12.1
   * - Fourth, after both repairs
     - +30.8
     - +12.4
     - 89.4%
     - 12.1
   * - Fifth, after both repairs
     - +4.7
     - +14.3
     - 91.8%
     - 36.2
   * - Sixth, after both repairs
     - +30.8
     - +12.4
     - 90.1%
     - 16.0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reserved-track case, worst setup
     - Third layout
     - Sixth layout
   * - Clock couplings twice
     - -13.9 ps
     - +14.5 ps
   * - Crossings twice too
     - -14.2 ps
     - +16.0 ps
   * - Signal couplings twice
     - -3.5 ps
     - +22.7 ps
   * - Pins over their slew limit
     - 0
     - 0

The SRAM clock arrives 46 ps after the register mean at SS and 37 ps at FF
on the sixth layout (``checks/clock_skew.py``), against release 1.2's 55 ps
and 37 ps. The trunk share of 90.1% is the closest of any release to its
limit. The views, the abstract's pin comparison, the scan shift and the
whole sign-off of the sixth layout are left to later runs.
