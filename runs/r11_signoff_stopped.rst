r11: whole sign-off of the layout of commit 59548d4, stopped in DRC
==================================================================

The whole sign-off with ``--record`` ran at eight cores on the layout of run
r10 (commit 59548d4). It was stopped after 1 h 15 min, with DRC on 134 of its
456 windows, once the electrical check had failed, so that the fixed layout
could take its place. It wrote no record.

Lines from the run::

    PASS  structure    7 of 7 items passed, 171 s
    PASS  bench        15 of 15 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 622 s
    PASS  grid         7 of 7 items passed, 658 s
    PASS  rtl          7 of 7 items passed, 1909 s
    PASS  gatesim      22 of 22 items passed, 1945 s
    FAIL  electrical   11 of 13 items passed, 2085 s
            fail slew/func/SS: 1 pins over; worst u_level3.g_bank[3].u_bank.u_capture_gate.u_cell/CLK 0.04523 ns (at most 0.045)
            fail slew/shift/SS: 1 pins over; worst u_level3.g_bank[3].u_bank.u_capture_gate.u_cell/CLK 0.04523 ns (at most 0.045)
    PASS  slack        36 of 36 items passed, 2110 s
    PASS  corners      17 of 17 items passed, 2116 s
    PASS  power        4 of 4 items passed, 2174 s
    PASS  lvs          7 of 7 items passed, 2468 s
    PASS  mutants      2 of 2 items passed, 4083 s
    PASS  ir           2 of 2 items passed, 4307 s

Not run: drc (stopped), clocks, sdc, constrained, exceptions, levels, faults,
goals and record. The DRC windows that had finished held no
``V7.M7.EN.1`` marker. Every window of the deck spans the whole die in its
GDS, so the run does not show which of them held the top strap ends.

Cause of the electrical miss: the clock gate's pin sits at the far end of a
134 um net from a BUFx24 that also drives five tree buffers. The repair stage
had sized the driver up to BUFx24 and routed the net below M7, and its own
extraction read the pin at 43.4 ps. Sign-off's read 45.2 ps, 4% more. The
repair stage now keeps 5% of the 45 ps clock pin limit in hand: it counts
register and clock-gate pins over 42.75 ps, sizes up their drivers, and where
the driver is already the largest, buffers the pin midway along its wire.
On the rebuilt layout (commit 8ad0059) it buffered this one pin, which it
read at 44.6 ps in that round, and the three cases of the stage end with no
pin over the limit or the aim.

A DRC run of its own (``--only drc``) on an earlier layout with the same power
grid was stopped after 187 of 456 windows, also without a ``V7.M7.EN.1``
marker, to free the cores for this run.
