r21: make signoff from a clean checkout, release 1.2 signed off
===============================================================

``make signoff`` ran in a fresh clone of commit ``cb6235d`` with ``build/``
empty and an empty ``HOME``. It rebuilt release 1.0, applied the release 1.1
and 1.2 ECOs, built the release 1.2 views and copies, synthesized the 1.2
RTL, ran the project's scripts and then the whole sign-off of the 1.2
configuration with the release bars and the third draw (``signoff run
signoff/harare_lpm_1_2.toml -j 8 --release --seed 3``). It took 5,552 s
(1 h 33 min): about 34 minutes of building and project scripts, most of
them shared with a CI rehearsal of the same commit, and 58 minutes of
sign-off, of which DRC, the last long check, ended at 3,486 s.

Its last lines::

    PASS  frozen       5 of 5 items passed, 481 s
    PASS  slack        36 of 36 items passed, 841 s
    PASS  lvs          7 of 7 items passed, 1240 s
    PASS  mutants      2 of 2 items passed, 1703 s
            note: survivor 95 (control): rtl/lpm_cdc.v:92: u_apb.start inverted as the condition of 'end else if (start) begin', in the logic of u_cdc.held_op
            note: survivor 98 (control): rtl/lpm_cdc.v:77: u_apb.start inverted as the condition of 'if (start) begin', in the logic of u_cdc.held_data
    PASS  ir           2 of 2 items passed, 2142 s
    PASS  drc          3 of 3 items passed, 3486 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 184467 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 synth_cells=93897 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21877 wire_length_um=9.6779e+05 power_mw=152.9 period_ns=0.8695 setup_slack_ns=0.018364 hold_slack_ns=0.012763 timed_endpoints=91140 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695
    SIGNOFF PASS harare_lpm_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check stood not applicable because the clone had no locked copy
beside it. Run on its own in the working checkout (``signoff run
signoff/harare_lpm_1_2.toml --only lock``), it passed. The record check
compared the figures with those of run r20. The rtl check rests 1,053 of
67,386 compare points on 20,000 random cycles. The IR check gives 1.04% on
VDD and 1.08% on VSS.

The three final DEFs had the hashes of run r20: release 1.0
``714eb58431d784c7f60c3216b23c8e7d10a59e25``, release 1.1
``4227af241a35a588236c170b606caec91ba76f89`` and release 1.2
``e761bdafa6b45e4c5fba9e018e21856c99fa9f1c``. Before the sign-off,
``make signoff`` ran ``make check-floorplan``, ``make check-layout``,
``make four-state`` and ``make sync-delay`` (pass),
``make eco-1.2-scan-shift`` (16 passed, 0 failed),
``make eco-1.2-reserved-coupling`` (every case as in run r19: clock_x2
+2.1 / +5.8 ps, crossing bound +1.8 / +6.3 ps, no pin over its limit) and
``make eco-1.2-check-views`` (pass).

Before and after
----------------

.. list-table:: Release 1.1 (run r18) against release 1.2 (runs r19 to r21)
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Request transfers into a port in reset, ``core_reset`` pulse phase
     - fails (one-edge pulses)
     - none
   * - Setup at SS, sign-off
     - +19.5 ps
     - +18.4 ps
   * - Hold at FF, sign-off
     - +12.8 ps
     - +12.8 ps
   * - Reserved tracks, clock couplings twice
     - +2.1 / +5.8 ps, 0 pins over
     - +2.1 / +5.8 ps, 0 pins over
   * - Cells added by the ECO on the earlier release
     - 1,285 (35 resized)
     - 4 (0 resized)
   * - Power at TT, IR drop
     - 152.9 mW, 1.04% / 1.08%
     - 152.9 mW, 1.04% / 1.08%
   * - Mutants
     - 30 of 30, 19 of 20 (``--seed 2``)
     - 30 of 30, 18 of 20 (``--seed 3``)
   * - Coverage
     - 99.0% lines, 98.1% branches
     - 99.0% lines, 98.1% branches

Other runs
----------

- DRC windows: this run drew with ``--seed 3`` and its deck ran on 456
  windows at 456 distinct places (``runs/r21_drc_windows.txt``, from
  ``checks/drc_windows.py``). 264 of them were among run r18's, so the draws
  of releases 1.1 and 1.2 cover 648 windows together. Release 1.0's list was
  lost, so the count over all three draws is not known.
- ``signoff run signoff/harare_lpm_1_2.toml --only mutants --seed 2`` on the
  release 1.2 testbench, in the working checkout: pass, with one survivor,
  number 91, a bank queue's head held valid during a core reset, as in run
  r18. The pulse runs of release 1.2 do not catch it.
- The design and bench checks of the release 1.0 and 1.1 configurations,
  which read the restored copies, passed in the working checkout. Neither
  release's whole sign-off was run again.
