r25: release 2.0's whole sign-off on its final layout
=====================================================

The whole sign-off of release 2.0 ran on the sixth layout of run r23
(commit ``f41be5b``) in the working checkout, with ``--seed 4`` and
``--record`` and without the release bars, since a release run does not
record (``signoff run signoff/harare_lpm_2_0.toml -j 8 --seed 4 --record``,
65 minutes, sharing the machine with two CI rehearsals). It wrote release
2.0's 15 main figures to ``runs/signoff.csv``. Its last lines::

    PASS  frozen       4 of 4 items passed, 540 s
    PASS  slack        36 of 36 items passed, 1335 s
    PASS  power        4 of 4 items passed, 1336 s
            note: activity is counted from 15444.5 to 18922.5 ns of the run's 19688.2
    PASS  ir           2 of 2 items passed, 2219 s
    PASS  mutants      2 of 2 items passed, 2828 s
    PASS  routing      6 of 6 items passed, 3298 s
    PASS  drc          3 of 3 items passed, 3875 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 synth_cells=84351 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21393 wire_length_um=9.6438e+05 power_mw=111.02 period_ns=0.8695 setup_slack_ns=0.031242 hold_slack_ns=0.012317 timed_endpoints=91120 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695
    SIGNOFF PASS harare_lpm_2_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is not yet the release's sign-off: ``make signoff`` from a clean
checkout, which applies the release bars, has not run. The lock check ran
here, beside the locked copy.

The drc check drew 456 windows with ``--seed 4``
(``runs/r25_drc_windows.txt``, from ``checks/drc_windows.py``), 260 of
them among run r21's, so releases 1.2 and 2.0 cover 652 windows together.
The mutants check left four survivors, none in the gating (see the README's
weaknesses).

The whole-run power came from ``signoff run
signoff/harare_lpm_2_0_whole.toml --only power -j 4`` on the same layout.
Releases 1.0 to 1.2 were rebuilt in the working checkout with the flow and
repair scripts as committed (``make layout``, ``make eco eco-1.2``), and
``sha1sum -c eco/release_def_hashes.sha1`` gave OK for all three final DEFs.
A CI rehearsal of commit ``77edbec`` in a clean clone with an empty
``HOME`` passed all 16 steps in 1,751 s (29 minutes), sharing the machine
with this sign-off. One of commit ``f41be5b`` had failed the bad-input
step, since the broken-chain scan check named no netlist, which commit
``77edbec`` mends.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - At TT, sign-off's groups (mW)
     - 1.2 window
     - 2.0 window
     - 1.2 whole run
     - 2.0 whole run
   * - Total
     - 172.2
     - 111.0
     - 152.9
     - 48.9
   * - Macros
     - 97.8
     - 57.2
     - 96.9
     - 16.2
   * - Clock network
     - 19.1
     - 15.2
     - 18.3
     - 13.1
   * - Sequential
     - 33.8
     - 17.8
     - 30.4
     - 12.3
   * - Combinational
     - 21.5
     - 20.8
     - 7.3
     - 7.3
   * - Leakage, within the groups
     - 3.9
     - 3.9
     - 3.9
     - 4.0
   * - SRAM duty
     - 0.560
     - 0.560
     - 0.130
     - 0.130
   * - SRAM power a macro
     - 3.26
     - 1.91
     - 3.23
     - 0.54
   * - Static IR drop, worst rail
     - 1.08%
     - 0.86% (6.0 mV)
     - 1.08%
     - not run

The window figure is 64.5% of release 1.2's, under the goal of 129.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run r21)
     - Release 2.0 (this run)
   * - Setup at SS
     - +18.4 ps
     - +31.2 ps
   * - Hold at FF
     - +12.8 ps
     - +12.3 ps
   * - Synthesized cells
     - 93,897
     - 84,351
   * - Standard-cell area
     - 21,877 um2
     - 21,393 um2
