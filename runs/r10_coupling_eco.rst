r10: repair with the top's wires on the reserved tracks
=======================================================

Run r07 met setup and hold with a wire on every reserved M7 track, but left 3
pins over the 70 ps slew limit with the coupling counted once and 30 with it
counted twice. They sat on repair buffers whose nets the post-route repair had
routed on long M7 runs, and that repair extracts with the tracks empty, so it
never saw the neighbour.

A stage after detailed routing now repairs with the neighbour in the load.
Each round draws a wire on every reserved track, wherever the block's own
shapes leave room, extracts, takes the wires out again, and folds their
couplings into ground capacitance on the block's nodes: twice on signal nets,
for a neighbour switching the other way, and once on clock nets, whose
neighbours the top keeps quiet. On that extraction the round sizes up the
drivers of clock nets over their limits (one size in the tree's buffer family
or the clock-gate family, never the held SRAM clock drivers), routes the
signal nets over their limits below M7, and clock nets too where their driver
is already the largest, repairs slews, buffers midway the nets whose wire
alone breaks the limit, repairs setup with a 10 ps margin, and repairs hold on
the extraction with the couplings counted once. The changed cells are placed
and the changed nets routed and extracted incrementally. The rounds end when
slews, setup and hold are met with the tracks empty and with the couplings
counted once and twice.

Stage report (``build/flow/reports/coupling_eco.rpt``, layout of commit
59548d4)::

    round 0 empty limits over    1  setup    11.7 ps  hold    10.7 ps
    round 0 x2    limits over   36  setup   -18.2 ps  hold     0.6 ps
    round 0 x1    limits over   10  setup     2.4 ps  hold     0.6 ps
    round 1: 5 clock drivers sized up, 15 nets taken off M7, 3 nets split midway
    round 3 empty limits over    0  setup    21.4 ps  hold    13.0 ps
    round 3 x2    limits over    0  setup    14.4 ps  hold    12.9 ps
    round 3 x1    limits over    0  setup    14.4 ps  hold    12.9 ps
    cells 387 added, router markers left 0
    met in all three cases

Round 0 also shows a clock-gate pin at 45.7 ps against its 45 ps limit with
the tracks empty, on a leaf net of 134 um; its driver went to BUFx24 and the
net came off M7 in the second round.

``make reserved-coupling`` on the final layout (the same extraction with the
wires kept as nets, fill included)::

    case         setup_wns  hold_wns  m7_clock m7_signal slew_over
    normal            32.0      13.0      54.6      54.5         0
    filled            30.0       8.4      69.9      56.4         0
    filled_x2         15.7       8.4      69.9      69.9         0
    filled_x0         28.7      13.1      55.6      55.0         0
    clock_x2          -2.6      -1.7     110.7      69.9        43

.. list-table::
   :header-rows: 1

   * - Extraction
     - r07 setup (ps)
     - r10 setup (ps)
     - r07 hold (ps)
     - r10 hold (ps)
     - r07 pins over limit
     - r10 pins over limit
   * - tracks empty
     - +8.0
     - +32.0
     - +13.5
     - +13.0
     - 0
     - 0
   * - wires, coupling x1
     - +5.9
     - +30.0
     - +8.5
     - +8.4
     - 3
     - 0
   * - wires, coupling x2 on signals, x1 on clocks
     - +0.7
     - +15.7
     - +8.5
     - +8.4
     - 30
     - 0
   * - wires, coupling x0
     - +5.5
     - +28.7
     - +12.8
     - +13.1
     - 0
     - 0
   * - wires, coupling x2 on clocks too
     - not run
     - -2.6
     - not run
     - -1.7
     - not run
     - 43

All four cases that the block is closed to now meet slews, setup and hold.
With the clock couplings counted twice as well, the clock risers on M7 reach
110.7 ps and setup and hold fail, so the top must still keep its nets quiet
on the reserved spans beside the block's M7 clock wires. ``make views``
lists those spans.

A first try built the clock tree for the neighbour counted twice on M7 and
aimed its slews at 36 ps, 80% of the registers' 45 ps limit. The tree came
out with more levels and longer fanout nets: 13 pins were over their limits
with the tracks empty, 34 with the coupling counted once and 110 with it
counted twice, and hold fell to -13.9 ps in that case. The tree settings of
r07 were restored, and the repair stage took the clock misses instead.

Not checked here: the fold keeps only same-layer couplings as couplings.
Where a block wire on M6 or M8 crosses a top wire, the extraction puts the
crossing into the block wire's ground capacitance, which counts once in
every case.
