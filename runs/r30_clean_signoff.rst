r30: make signoff from a clean checkout of release 2.0 with the ready mend
==========================================================================

``make signoff`` ran in a fresh clone of commit ``a3ac27b`` with ``build/``
an empty folder and an empty ``HOME``, and nothing else on the machine. It
took 17,366 s (4 h 49 min): about 2 h 45 min to rebuild release 2.0's
layout, releases 1.0 to 1.2 and the views of releases 2.0 and 1.2 and to
run the project's scripts, then 2 h 4 min for the whole sign-off
(``signoff run signoff/harare_lpm_2_0.toml -j 8 --release --seed 4``), of
which DRC, the last long check, ended at 7,452 s. The release run compared
with the figures in ``runs/signoff.csv`` that run r29's record run wrote on
the working checkout's build of the same layout. The clone stood beside the
locked copy of the limits, so the lock check ran and passed.

The final DEF of release 2.0 that the clone built
(``build/release_2_0/final.def``) has the SHA-1
``b7733abe813186406e52335247ae4a2c609a7aca``, the same as the working
checkout's layout of run r28 that run r29 signed off. The DEF of the flow
before the clock coupling and reserved-track repairs
(``build/flow_2_0/final.def``) is equal too
(``e3b5eb67555ea7264574df0334b9243c5424f052``).

Its last lines::

    PASS  frozen       4 of 4 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  lvs          7 of 7 items passed, 1512 s
    PASS  slack        36 of 36 items passed, 2344 s
    PASS  power        4 of 4 items passed, 3124 s
    PASS  ir           2 of 2 items passed, 4668 s
    PASS  routing      6 of 6 items passed, 6415 s
    PASS  drc          3 of 3 items passed, 7452 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 193691 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_kcycle=3400 bench_full_depth_latency_cycles=22 synth_cells=84425 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=20988 wire_length_um=9.4091e+05 power_mw=108.53 period_ns=0.8695 setup_slack_ns=0.044581 hold_slack_ns=0.012763 timed_endpoints=91104 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695
    SIGNOFF PASS harare_lpm_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the run's report: power 108.5 mW on the window (macros 57.2, clock
13.3, sequential 17.6, combinational 20.4), static IR drop 0.53% (3.73 mV)
on VDD and 0.52% on VSS, coverage 99.0% of lines (513 of 518) and 98.1% of
branches (205 of 209), mutants 26 of 30 caught with the same four
survivors as runs r25 and r29, and 20 of 20 control mutants. The rtl check
rests 1,043 of 67,404 compare points on random cycles, with ``scan_en`` at
0. DRC drew the same 456 windows of ``--seed 4`` as runs r25, r26 and r29.

Before the sign-off, ``make signoff`` ran these, all passing:

- ``make check-floorplan-2.0`` (55.4% utilization), ``make four-state`` and
  ``make sync-delay`` (three runs with every first stage held);
- ``make gating``: five runs, 566 gates in 5 groups, for example 12,805,750
  gate cycles and 338,141 loads checked in ``workload``;
- ``make activity``: SRAM duty 0.563 in the window and 0.131 over the run;
- ``make power-window-2.0``: the window is within 0.006 ns of the run's
  cycles 17762 to 21762;
- ``make scan-shift-2.0``: 16 passed, 0 failed;
- ``make reserved-coupling-2.0``: every case as in run r28 (clock_x2
  +26.2 / +10.2 ps, crossing_x2 +23.8 / +10.7 ps, filled_x2 +34.7 ps, no
  pin over its slew limit);
- ``make check-views-2.0``: the four constraint sets and the models;
- ``make abstract-pins-2.0``: 411 signal pins and 2 supply pins with 121
  shapes equal release 1.2's;
- ``make release-hashes``: the final DEFs of releases 1.0, 1.1 and 1.2 OK.

Before and after
----------------

The ready mend (commit ``2e41615``) changed ``lpm_port`` to count a freed
reorder buffer slot from its retire input, the reorder buffer's result
valid register, where it had counted it from a register of that input, so
that ``req{p}_ready`` returned one edge late after a result left a full
reorder buffer. The check at the end of the ``mixed`` run failed at every
freed slot on the old port and passes on the mended one. The sign-off
bench's ``workload`` run measured 3393 lookups per 1000 cycles before the
mend (run r26) and 3400 after it (runs r29 and r30).

.. list-table:: Release 2.0's layout with the ready mend, signed off in the working checkout (run r29) and by ``make signoff`` from a clean checkout (run r30)
   :header-rows: 1

   * - Item
     - Run r29
     - Run r30
   * - Final DEF SHA-1
     - ``b7733ab...``
     - ``b7733ab...``, equal
   * - Lock check
     - pass
     - pass
   * - Setup at SS, hold at FF
     - +44.6 ps, +12.8 ps
     - +44.6 ps, +12.8 ps
   * - Power on the window, IR drop
     - 108.5 mW, 0.53%
     - 108.5 mW, 0.53%
   * - Whole sign-off, release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
