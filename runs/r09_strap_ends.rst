r09: power-grid M7 strap ends
=============================

The whole sign-off run r08 failed DRC on 13 markers of ``V7.M7.EN.1`` at
y = 419.82 um. The rule asks for 11 nm of M7 on two opposite sides of a V7
cut. The grid's M7 straps are 32 nm wide, as wide as the cut, so the 11 nm
must lie along the strap. The grid builder ends each M7 strap at the last
strap that crosses it on the layer below (M6) or at the edge of the last M8
strap it meets. The top M8 strap, at y = 418.24 to 419.84 um, holds a column
of 21 V7 cuts whose outermost cut ends at 419.836 um, and the VDD straps under
it stopped at 419.840 um, 4 nm past it. The VSS straps carry no V7 there and
were not hit.

The deck ran on 456 of the 2,279 windows of the die, so the fix could not
be judged by the markers alone. The power grid stage now works through every
strap on M7, whatever grid laid it: for every via that touches the strap it
takes the outermost V6 and V7 cuts, and draws the strap on to 11 nm past them
where it ends short. A second pass over the finished grid counts the cuts
still short and stops the stage if there is one. The first pass, run before
the straps are drawn on, also counts the cuts short as the grid builder laid
them, so every layout shows the check finding the fault on the unmended grid.
The SRAM grid has no M7, and no strap end lies inside another via array.

Report lines (``build/flow/reports/pdn.rpt``)::

    M7 strap cuts 303354, short of enclosure as laid 114, ends drawn on 114, short after 0

The 114 short ends are the top ends of the 114 VDD straps; each got a piece
of 32 x 7 nm. No other strap end, at the bottom or at a macro, lacked the
enclosure. The reserved-track check on the power grid still finds 0 shapes
on reserved tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - M7 cuts short of 11 nm along the strap
     - 114 (not counted then)
     - 0
   * - ``V7.M7.EN.1`` markers in the sampled windows
     - 13
     - 0

A DRC run of its own on the first layout with this grid was stopped after 187
of 456 windows to free the cores, with no ``V7.M7.EN.1`` marker. The whole
release run r13 on the layout of commit 8ad0059, which has the same grid,
ran DRC on all 456 windows it samples::

    PASS  drc          3 of 3 items passed, 6456 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 185319 markers lie in 12 rules that stock blocks break too, and are not judged

The deck samples windows, so the record rests on the construction above and
on the stage's own count of short cuts, which covers every strap end.
