r15: make signoff from a clean checkout, SIGNOFF PASS
======================================================

``make signoff`` ran in a fresh clone of commit 9523414 with ``build/``
empty and an empty home folder, so every stage was rebuilt: the graded
libraries, synthesis, the floorplan, placement, the clock tree, routing, the
repair stage with the top's wires on the reserved tracks, the final stage and
the hand-off views. It then ran the project's scripts and the whole sign-off
with the release bars (``signoff run signoff/harare_lpm.toml -j 8
--release``), under which nothing may stand open; the pending list is empty.
The whole target took 62 min 22 s on 15 cores, the sign-off 49 min 30 s of
it. It exited 0.

The record it compared with is the one run r14 wrote on the layout of commit
8ad0059. The rebuilt layout gives the same figures to the last digit, and a CI
rehearsal in a second clean clone of the same commit built a final DEF byte
for byte equal to this one.

Project scripts
---------------

::

    check: PASS                          (make check-floorplan)
    clock_trunk: 213 trunk nets, 13384 um, 98.2% on M6 and M7 (target at least 90%)
    reserved_tracks: 0 shapes on reserved tracks (target 0), 0 of 2745 tracks blocked
    slvt_share: 0.0% SLVT (limit 25%)
    clock_skew: port registers lie within 10.5 ps of their clock's mean (limit 30 ps)
    four-state: no unknown output after reset
    scan-shift: 16 passed, 0 failed
    setup with the filled extraction: 30.2 ps (x1), 6.2 ps (filled_x2)
    hold with the filled extraction: 8.3 ps (filled, the worse of x1 and x0)
    with clock couplings scaled by 2 too: setup -2.5 ps, hold -1.7 ps, 43 pins over their slew limit, quiet tracks needed

The last line is why the quiet-track requirement on the top stays (see the
integration notes, reserved tracks).

Sign-off
--------

The run's last lines::

    PASS  routing      6 of 6 items passed, 2628 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 2970 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 185319 markers lie in 12 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 synth_cells=93704
      die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21778 wire_length_um=9.6663e+05
      power_mw=152.81 period_ns=0.8695 setup_slack_ns=0.034799 hold_slack_ns=0.011698
      timed_endpoints=91140 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695
    SIGNOFF PASS harare_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 passing checks: lock, size, structure, placement, bench, design,
crossings, equiv, coverage, grid, lvs, rtl, parasitics, electrical, slack,
corners, macros, gatesim, power, mutants, ir, exceptions, clocks,
constrained, sdc, routing, drc, goals and record. Not applicable, with the
run's reasons: frozen (the configuration freezes nothing), antenna (the kit
has no antenna rules), rebuilt (no committed view is listed for rebuilding),
levels (no macro is a hardened block) and faults (no project fault is
listed).

Notes the run printed that limit what it shows:

- DRC ran on 456 of the die's 2,279 windows; the other windows were not
  checked.
- The SRAM macros are black boxes taken as their LEF pins in DRC and LVS,
  their timing views are typical only, and their power is what Liberty
  states.
- The kit has no LVS deck: metal and vias were traced to the cells' pins and
  no device was extracted.
- The rtl check rests 1,054 of its 67,386 compare points on 20,000 random
  cycles, and both equivalence checks hold ``scan_en`` at 0.
- One set of RC rules serves the slow and the fast corner.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release run, layout of commit 8ad0059)
     - r15 (make signoff, clean checkout of commit 9523414)
   * - Verdict
     - SIGNOFF FAIL: 28 passed, record failed
     - SIGNOFF PASS: 29 passed
   * - Record check
     - 12 of 13 items, four figures missing
     - 17 of 17 items
   * - Setup, SS, functional (ps)
     - +34.8
     - +34.8
   * - Hold, FF (ps)
     - +11.7
     - +11.7
   * - IR drop, VDD / VSS
     - 1.04% / 1.08%
     - 1.04% / 1.08%
   * - Power at TT (mW)
     - 152.8
     - 152.8
   * - Coverage, lines / branches
     - 99.04% / 98.10%
     - 99.04% / 98.10%
   * - Mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC beyond stock rules
     - 0
     - 0
   * - Wall time
     - 1 h 48 min (sign-off only, earlier machine)
     - 62 min 22 s (whole rebuild and sign-off)

Hand-off views
--------------

After the run, ``make check-views`` in the same clone timed the views that
``make signoff`` had built against the block's own constraints and netlist,
and exited 0 in 11 min. Its functional table at SS::

    group             setup own   hand-off      diff     hold own   hand-off      diff
    request inputs       31.335     31.680     0.345       56.755     56.963     0.208
    result outputs      176.742    176.397    -0.345      137.767    137.558    -0.209
    APB inputs         3239.143   3239.130    -0.013      237.977    237.989     0.012
    clk to clk           31.335     31.680     0.345       37.085     37.085     0.000

Every port group of both modes at SS and FF printed ``views_constraints:
PASS``, and the timing models' arcs were compared with the netlist at SS and
FF.

Flow against sign-off is as in run r13: the flow reads setup +27.7 ps at SS
and hold +12.7 ps at FF, sign-off +34.8 ps and +11.7 ps.
