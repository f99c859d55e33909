r28: release 2.0 laid out again with the ready mend
===================================================

The port counted a freed reorder buffer slot from a register of its retire
input, which is already the result valid register, so ``req{p}_ready``
returned at the third edge after a result left a full reorder buffer where
the Interface asks for the second. The port now counts the slot from the
result valid register itself. The ``mixed`` run ends with a phase in which
all four ports are held by full reorder buffers, and checks ``req_ready`` at
the edge after every result that frees a slot. With the old port it failed
at every such slot::

    [24400000 ps] cycle 28046 ERROR port 3: req_ready still 0 in the cycle after a result freed a full reorder buffer, check 1
    BENCH FAIL mixed: stopped after 20 errors

and with the mended port it passes with 491 freed slots a port checked. The
sign-off bench's ``workload`` run gives 3400 lookups per 1000 cycles, where
it gave 3393. The RTL change is a new layout of release 2.0 with the flow's
scripts (``make layout-2.0``), since the design is not frozen for an ECO.

Layouts
-------

The first layout, with the scripts as they stood, missed the trunk share
(88.7%) and lost setup in every round of the repair after the clock repair,
from +7.6 ps to -86.6 ps with the signal couplings counted twice, and the
final stage read -64.7 ps. The clock repair had taken two long trunk nets
(``clknet_4_1__f_clk``, 81.5 um of M7, and ``clknet_4_5__f_clk``, 97.0 um)
below M7 onto M4 and M5 because some of their loads broke their slew aim.

The second layout let the clock repair grow a driver leftwards when its
right side is taken, and keep M6 for a trunk net that it takes below M7
(88.7% to 89.1%). On M5 the two nets were slower than on M7: one mouth rose
from 73.4 ps to 80.5 ps with the tracks empty. The third layout gave a long
trunk net's over-aim loads a copy of its driver beside it, which keeps the
stage count and the layers (89.7%). Setup still fell in every round, to
-50.7 ps.

Reading the repair reports showed the cause. Two SRAM chains (9 and 17)
started a tree level higher than the other eighteen, on
``clknet_3_1_0_clk``, whose driver stood 181 um from chain 17's mouth. That
mouth reached 105 ps against the 70 ps limit with the tracks empty, right
after routing. The repair after the clock repair then buffered the branch
midway three times in series (``clock_split131537``, ``135131``,
``137581``), which put two level-4 subtrees three stages late, and every
round broke more paths than it mended::

    round 0 x2    limits over   21  setup    14.7 ps  hold    12.3 ps
    round 1 x2    limits over   18  setup    -7.9 ps  hold     1.2 ps
    round 2 x2    limits over   15  setup   -30.9 ps  hold    10.3 ps
    round 4 x2    limits over   14  setup   -69.7 ps  hold    10.3 ps

Taking the nearest net at the chain's own depth changed nothing, since
``clknet_3_1_0_clk`` was the nearest at depth 4; that run was stopped after
the tree stage. The fifth layout starts every chain at the depth that most
chains find (depth 5, 18 of 20 chains), on the net there whose driver is
nearest the mouth, so chain 17 hangs on ``clknet_4_5__f_clk`` 92 um from its
mouth. Release 1.0's chains have no clock gates and keep their feeds. The
repair after the clock repair then converged::

    round 0 x2    limits over   16  setup    16.6 ps  hold     7.8 ps
    round 1 x2    limits over    2  setup     7.3 ps  hold    13.1 ps
    round 4 x2    limits over    2  setup    10.8 ps  hold    13.4 ps

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout, final stage
     - Setup (ps)
     - Hold (ps)
     - Trunk
     - Port skew (ps)
   * - Release 2.0 (run r23), after both repairs
     - +30.8
     - +12.4
     - 90.1%
     - 16.0
   * - First, after both repairs
     - -64.7
     - -26.9
     - 88.7%
     - not reached
   * - Second, after both repairs
     - -7.9
     - +8.3
     - 89.1%
     - not reached
   * - Third, after both repairs
     - -50.7
     - -14.1
     - 89.7%
     - not reached
   * - Fifth, before the clock repair
     - +30.3
     - +13.7
     - 91.5%
     - 11.2
   * - Fifth, after both repairs
     - +25.4
     - +13.7
     - 91.6%
     - 21.4

Reserved-track timing of the fifth layout (``make reserved-coupling-2.0``)::

    case         setup_wns setup_tns  hold_wns  hold_tns  m7_clock m7_signal slew_over
    normal            39.5       0.0      12.5       0.0      54.5      57.1         0
    filled            38.5       0.0      12.1       0.0      59.3      58.2         0
    filled_x2         34.7       0.0      12.1       0.0      59.3      68.1         0
    filled_x0         38.5       0.0      13.6       0.0      56.3      57.1         0
    clock_x2          26.2       0.0      10.2       0.0      67.0      68.1         0
    crossing_x2       23.8       0.0      10.7       0.0      67.0      68.1         0

Every case is met, with more margin than release 2.0's first layout had
(clock couplings twice +26.2 ps against +14.5 ps). The layout reports give
0 shapes on reserved tracks, 0% SLVT and port registers within 21.4 ps of
the mean. The router left no violations. The fifth layout's clock repair
still ends with pins over their aim that have no lever left (the SRAM gate
outputs at their largest size), as release 2.0's first layout did.
