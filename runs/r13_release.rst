r13: record and release sign-off of the layout of commit 8ad0059
================================================================

The layout of commit 8ad0059 is the layout of run r10 with the repair stage
keeping 5% of the clock pin slew limit in hand (run r11). A CI rehearsal in a
clean clone of commit 6330aa2 with an empty home folder rebuilt it through
GDS, with a final DEF byte for byte equal to the one signed off here, and
passed all ten steps in 36 min 54 s while a sign-off run shared the cores.

Record
------

Release runs compare their main figures with ``runs/signoff.csv`` within 2%,
and refuse to write it themselves. The figures of the earlier layout (run
r08) lay further off than that, so a run of the checks that give the main
figures wrote the record first::

    signoff run signoff/harare_lpm.toml -D layout=build/snap7 -j 8 \
      --only bench,size,placement,routing,macros,slack,electrical,power,goals --record

    PASS  macros       7 of 7 items passed, 1539 s
    PASS  power        4 of 4 items passed, 1539 s
    PASS  electrical   13 of 13 items passed, 1825 s
    PASS  slack        36 of 36 items passed, 1830 s
    PASS  routing      6 of 6 items passed, 3604 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       11 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21778
      wire_length_um=9.6663e+05 power_mw=152.81 period_ns=0.8695 setup_slack_ns=0.034799 hold_slack_ns=0.011698

That run was not whole: lock, design, coverage, mutants, gatesim, equiv,
rtl, structure, crossings, grid, ir, drc, lvs, corners, parasitics, clocks
and the constraint checks did not run in it. The whole run that compares with
the record is the release run below.

Flow against sign-off
---------------------

The hold repairs at the tree and at global routing, and the post-route hold
repair, now keep a 10 ps setup margin on the paths that they lengthen, and
setup repairs aim 10 ps over the limit. The request-port paths into
``u_port2.tail`` still hold a hold buffer, but it no longer takes the last
setup margin.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - r08 flow
     - r08 sign-off
     - r13 flow
     - r13 sign-off
   * - Setup, SS, functional
     - +2.5
     - +8.5
     - +27.7
     - +34.8
   * - Hold, FF
     - +13.5
     - +13.2
     - +12.7
     - +11.7
   * - Worst setup endpoint
     - ``u_port2.tail[4]``
     - ``u_port2.tail[4]``
     - ``u_port0.ready``
     - ``u_port2.tail[4]``

The flow reads setup 7.1 ps below sign-off and hold 1.0 ps above it, both
within 10 ps and neither negative. Both worst setup paths start at request
ports, whose budgets count from a reference register that the layout tool
and sign-off choose and time in their own ways (run r12 found the two
readings of the port budgets 1.4 ps apart at SS); the 7.1 ps was not traced
further. The worst hold at FF
in sign-off is in bank 3 of level 3, ``access_context`` to ``read_context``,
whose capture clock gained a buffer in the repair stage.

Release run
-----------

``signoff run signoff/harare_lpm.toml -D layout=build/snap7 -j 8 --release``
ran whole on the same layout in 1 h 48 min. It passed 28 checks and failed
the record check alone. Its last lines::

    PASS  mutants      2 of 2 items passed, 3757 s
    PASS  ir           2 of 2 items passed, 3848 s
    PASS  exceptions   3 of 3 items passed, 4643 s
    PASS  constrained  19 of 19 items passed, 4644 s
    PASS  clocks       16 of 16 items passed, 4644 s
    PASS  sdc          23 of 23 items passed, 4645 s
    PASS  routing      6 of 6 items passed, 5516 s
    PASS  drc          3 of 3 items passed, 6456 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 185319 markers lie in 12 rules that stock blocks break too, and are not judged
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL harare_lpm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Other figures of the run: IR drop 1.04% on VDD and 1.08% on VSS, coverage
99.04% of lines and 98.10% of branches, mutants 30 of 30 and 19 of 20 (the
survivor is mutant 102 in ``lpm_bank_queue``, which the README explains),
LVS with 0 shorts and every port labelled. DRC found no ``V7.M7.EN.1``
marker and no rule beyond those that stock blocks break.

What is open and why: the record that the figure-giving run wrote holds
twelve figures, and the release run measured four more in its constraint
checks, which that run had left out. The twelve lie within their bounds.
The record is therefore listed in the pending list, and the release stands
as a candidate until a whole ``--record`` run and a whole run on this layout
pass. Release runs cannot write the record, so the record cannot come from
the release run itself. No layout change is needed.
