r29: whole sign-off of release 2.0 with the ready mend
======================================================

The layout of run r28 was signed off in the working checkout in two runs,
as ``make signoff-record`` and ``make signoff`` split them. The record run
(``signoff run signoff/harare_lpm_2_0.toml -j 6 --seed 4 --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals,record``,
65 min, sharing the machine with the views and release 1.0 to 1.2 rebuilds)
wrote the new figures to ``runs/signoff.csv``::

    figures: bench_lookups_per_kcycle=3400 bench_full_depth_latency_cycles=22 synth_cells=84425 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=20988 wire_length_um=9.4091e+05 power_mw=108.53 period_ns=0.8695 setup_slack_ns=0.044581 hold_slack_ns=0.012763 timed_endpoints=91104 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695

The release run (``signoff run signoff/harare_lpm_2_0.toml -j 8 --release
--seed 4``) then ran every check on the same build, 120 min, while a CI
rehearsal shared the machine for an hour of it. Its last lines::

    PASS  frozen       4 of 4 items passed, 1000 s
    PASS  slack        36 of 36 items passed, 2089 s
    PASS  power        4 of 4 items passed, 4057 s
    PASS  ir           2 of 2 items passed, 5162 s
    PASS  mutants      2 of 2 items passed, 4450 s
    PASS  routing      6 of 6 items passed, 5963 s
    PASS  drc          3 of 3 items passed, 7202 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    note: the deck ran on 456 of the die's 2279 windows; --seed draws others
    note: 193691 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS harare_lpm_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before it, the project's scripts that ``make signoff`` runs were run on the
same layout, all passing: ``make check-floorplan-2.0``, ``make four-state``,
``make sync-delay``, ``make gating`` (five runs, 566 gates, for example
12,805,750 gate cycles and 338,141 loads checked in ``workload``), ``make
activity`` (SRAM duty 0.563 in the window, 0.131 over the run), ``make
power-window-2.0``, ``make scan-shift-2.0`` (16 passed), ``make
reserved-coupling-2.0`` (run r28), ``make check-views-2.0`` (the four
constraint sets and the models), ``make abstract-pins-2.0`` (411 signal
pins and 2 supply pins with 121 shapes equal release 1.2's), ``make
equiv-2.0`` (equivalent) and ``make release-hashes`` (releases 1.0, 1.1 and
1.2 rebuilt to their recorded final DEFs after the changes to the tree and
clock repair scripts). ``make outcome`` passed with 51,092 checks.

The first ``make check-views-2.0`` failed: in shift mode at SS the hand-off
constraints' port slacks differed from the block's own by 5.1 ps on setup,
over the 3 ps the check allows. The layout tool had picked
``u_level3.g_lane[3].u_lane.head_walk[28]`` as the reference register near
the mean clock arrival, and the sign-off timer picked another 5.1 ps
earlier. The views now take the sign-off timer's pick
(``flow/views_reference.tcl``), and every group of the four sets agrees
within 0.13 ps.

Before and after
----------------

.. list-table:: Release 2.0's first layout (run r26) against the layout with the ready mend (runs r28 and r29)
   :header-rows: 1

   * - Item
     - First layout
     - With the ready mend
   * - Sustained lookups, sign-off bench
     - 3393 per 1000 cycles
     - 3400 per 1000 cycles
   * - Power at TT, traffic window
     - 111.0 mW
     - 108.5 mW
   * - Setup at SS, sign-off
     - +31.2 ps
     - +44.6 ps
   * - Hold at FF, sign-off
     - +12.3 ps
     - +12.8 ps
   * - Static IR drop, worst rail
     - 0.86%
     - 0.53%
   * - Clock couplings twice, setup
     - +14.5 ps
     - +26.2 ps
   * - Trunk share on M6 and M7
     - 90.1%
     - 91.6%
   * - Port registers from the mean
     - 16.0 ps
     - 21.4 ps

The drc check drew the 456 windows of ``--seed 4`` on this layout; the
extra draws of run r27 were on the first layout. Not run: ``make signoff``
from a clean checkout, and the whole-run power
(``signoff/harare_lpm_2_0_whole.toml``), which was stopped to keep the
machine's memory for the release run.
