r12: hand-off views and their checks
====================================

``make views`` and ``make check-views`` ran on the layout of commit 59548d4,
the layout of runs r10 and r11, and again on the release layout of commit
8ad0059 (run r13). The figures below are from the first; the second is
summed up at the end.

The abstract of the earlier views had closed every reserved track. The
abstract writer turns each routing blockage into an obstruction, the block's
2,745 reserved-track blockages among them, and its merging of grown shapes
then joined all of M7 into one rectangle from x = 0 to 526.88 um. Even
without the blockages, merging with the default growth blocked 284 tracks.
The abstract is now written without those blockages, and its M7 obstructions
are taken from a second abstract written without growth, so they follow the
block's own shapes. The reserved-track check reads LEF abstracts as well as
DEF now, and a bad abstract in the project's test cases makes it fail.

Measured results
----------------

``make check-layout`` on the final DEF and ``make views`` on the abstract::

    clock_trunk: clk 98.6% of trunk wire on M6 and M7
    clock_trunk: pclk 99.2% of trunk wire on M6 and M7
    reserved_tracks: build/flow/final.def ... 0 shapes on reserved tracks (target 0), 0 of 2745 tracks blocked
    reserved_tracks: build/views/harare_lpm.lef, abstract of harare_lpm ...
    reserved_tracks: 3062 M7 shapes in pins and obstructions
    reserved_tracks: 0 shapes on reserved tracks (target 0), 0 of 2745 tracks blocked

Hand-off constraints
--------------------

The constraints of each mode and corner are written as plain SDC, with the
reference register's early and late clock arrival added to the port budgets
as numbers, so that they serve the Liberty model, which has no inner pins.
``checks/views_constraints.tcl`` times the routed netlist in two fresh
sessions of the timer, one with the hand-off file and one with the block's
own constraints, and compares the worst slack of every port group and clock
pair. Both sessions read cleanly; their only messages are the kit's Liberty
warnings and the missing timing views of fill, decap and tap cells. All four
files pass within 3 ps. Functional mode at SS, on the extraction with the
top's wires::

    group             setup own   hand-off      diff     hold own   hand-off      diff
    request inputs       32.547     31.330    -1.217       58.094     56.740    -1.354
    result outputs      175.531    176.747     1.216      136.427    137.781     1.354
    APB inputs         3239.143   3239.130    -0.013      237.977    237.989     0.012
    resets              196.303    195.086    -1.217         none       none         0
    clk to clk           32.547     31.330    -1.217       37.085     37.085     0.000

The largest differences are 1.35 ps (functional, SS), 0.85 ps (shift, SS),
0.15 ps (functional, FF) and 0.17 ps (shift, FF). They come from the layout
tool, which writes the files, and the timer choosing different registers
near the mean as the reference. With the request budget written as 390 ps
from the clock pin (``tests/cases/views_constraints_bad.sdc``), the check
fails on request input setup (``make test-views-checks``).

Timing models
-------------

``checks/model_arcs.tcl`` compares the models' arcs with the netlist timed
at the same corner alone. "Derated" is the model timed with the hand-off
file's derates. SS, in ps::

    arc                              port          model  derated  netlist   diff model / derated
    setup, request inputs            req2_valid    -11.0    -11.0    -11.8    0.8 / 0.8
    hold, request inputs             req0_valid    278.6    278.6    278.6    0.0 / 0.0
    clk to results, longest          res3_tag[1]   642.0    721.2    715.4  -73.5 / 5.8
    pclk to APB outputs, longest     prdata[26]    859.1    965.2    961.2 -102.1 / 4.0
    hold, APB inputs                 paddr[16]     -72.5    -72.5    -82.0    9.5 / 9.5
    rst_n to its synchroniser        rst_n        -121.9   -121.9    206.7 -328.6
    clk insertion, latest            clk           422.0        -    466.8  -44.8

The setup and hold arcs carry the derates and agree within 2 ps on the
request and scan ports. The clock-to-output arcs and the clock insertion do
not carry them: as written they are up to 102 ps optimistic, and with the
derates applied they lie 3 to 7 ps on the safe side. The reset arcs include
the clock insertion, so the bound that ignores clock latency reads 329 ps
too loose at SS and 199 ps at FF. The integration notes tell the top to keep
the derates and to time the resets on the netlist. FF shows the same pattern
(clock-to-output -50 to -35 ps as written, +3 to +6 ps derated).

On the layout of commit 8ad0059 the abstract again left all 2,745 tracks
open (3,062 M7 shapes), the quiet-track list held the same 1,372 spans, the
four constraint files matched the block's own within 0.35 ps (functional
at SS), 0.16 ps, 0.03 ps and 0.26 ps, and the arc rows above came out the
same to 0.1 ps.

Not checked: the models are written in the functional mode only, and no
top-level timing run with the models in place of the netlist was made.
