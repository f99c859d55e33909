r26: make signoff from a clean checkout, release 2.0 signed off
===============================================================

``make signoff-record`` and then ``make signoff`` ran in a fresh clone of
commit ``5d397d7`` with ``build/`` empty and an empty ``HOME``. The record
run rebuilt release 2.0 and releases 1.0 to 1.2, and ran the checks that
give the main figures (``signoff run signoff/harare_lpm_2_0.toml -j 8
--seed 4 --record --only ...``, 67 min 41 s, SIGNOFF PARTIAL with 10
passed). The 15 figures it wrote equal those of run r25, so
``runs/signoff.csv`` did not change. ``make signoff`` then built the views
of releases 2.0 and 1.2, ran the project's scripts and the whole sign-off
with the release bars (``signoff run signoff/harare_lpm_2_0.toml -j 8
--release --seed 4``). It took 86 min 37 s: about 29 minutes of building
and project scripts, and 57 minutes of sign-off, of which DRC, the last
long check, ended at 3,409 s. A CI rehearsal shared the machine with the
record run.

Its last lines::

    PASS  frozen       4 of 4 items passed, 465 s
    PASS  lvs          7 of 7 items passed, 814 s
    PASS  slack        36 of 36 items passed, 1059 s
    PASS  power        4 of 4 items passed, 1177 s
            note: activity is counted from 15444.5 to 18922.5 ns of the run's 19688.2
    PASS  ir           2 of 2 items passed, 1867 s
    PASS  mutants      2 of 2 items passed, 2025 s
    PASS  routing      6 of 6 items passed, 2705 s
    PASS  drc          3 of 3 items passed, 3409 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 198666 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 synth_cells=84351 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21393 wire_length_um=9.6438e+05 power_mw=111.02 period_ns=0.8695 setup_slack_ns=0.031242 hold_slack_ns=0.012317 timed_endpoints=91120 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695
    SIGNOFF PASS harare_lpm_2_0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check stood not applicable because the clone had no locked copy
beside it. Run on its own in the working checkout (``signoff run
signoff/harare_lpm_2_0.toml --only lock``), it passed. The rtl check rests
1,043 of 67,416 compare points on 20,000 random cycles. The IR check gives
0.86% on VDD and 0.84% on VSS. The drc check drew the same 456 windows as
run r25 (``checks/drc_windows.py`` on the run's drc folder).

The release 2.0 final DEF built in the clone has the SHA-1
``b480c90024cc7b6a627cb839c8be1326ddbd22de``, the same as the working
checkout's layout that run r25 signed off, and ``make release-hashes`` gave
OK for the final DEFs of releases 1.0, 1.1 and 1.2. Before the sign-off,
``make signoff`` ran these, all passing:

- ``make check-floorplan-2.0``, ``make four-state`` and ``make sync-delay``;
- ``make gating``: five runs, 566 gates in 5 groups, for example 12,805,750
  gate cycles and 335,462 loads checked in ``workload``;
- ``make activity``: SRAM duty 0.560 in the window and 0.130 over the run;
- ``make power-window-2.0``: the window is within 0.006 ns of the run's
  cycles 17762 to 21762;
- ``make scan-shift-2.0``: 16 passed, 0 failed;
- ``make reserved-coupling-2.0``: every case as in run r23 (clock_x2
  +14.5 / +11.8 ps, crossing_x2 +16.0 / +11.8 ps, filled_x2 +22.7 ps,
  no pin over its slew limit);
- ``make check-views-2.0``: the four constraint sets and the models;
- ``make abstract-pins-2.0``: 411 signal pins and 2 supply pins with 121
  shapes equal release 1.2's.

The layout reports gave a trunk share of 90.1%, 0 shapes on reserved tracks
in the DEF and the abstract, 0% SLVT and port registers within 16.0 ps.

The mutants check left the four survivors of run r25. The outcome
testbench, added after this commit, catches the two decoder survivors; the
README gives the reasons why the other two are not seen at the ports.

Before and after
----------------

.. list-table:: Release 1.2 (runs r21 and r22) against release 2.0 (run r26)
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - Power at TT, traffic window
     - 172.2 mW
     - 111.0 mW (64.5%)
   * - Of it in the 30 SRAMs
     - 97.8 mW
     - 57.2 mW
   * - IR drop, window power
     - 1.08%
     - 0.86%
   * - Setup at SS, hold at FF, sign-off
     - +18.4 ps, +12.8 ps
     - +31.2 ps, +12.3 ps
   * - Reserved tracks, clock couplings twice
     - +2.1 / +5.8 ps
     - +14.5 / +11.8 ps
   * - Clock-trunk share
     - 96.9%
     - 90.1%
   * - Synthesized cells
     - 93,897
     - 84,351
   * - Mutants
     - 30 of 30, 18 of 20 (``--seed 3``)
     - 26 of 30, 20 of 20 (``--seed 4``)
   * - Coverage
     - 99.0% lines, 98.1% branches
     - 99.0% lines, 98.1% branches
   * - Whole sign-off, release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
