r18: make signoff from a clean checkout, release 1.1 signed off
================================================================

``make signoff`` ran in a fresh clone of commit ``90bc1b7`` with ``build/``
empty and an empty ``HOME``, on a newly started 15-core machine. It rebuilt
release 1.0 (synthesis, floorplan, placement, clock trees, routing, the
repair stage with the top's wires on the reserved tracks, final stage),
applied the release 1.1 ECO (``eco/clock_coupling.tcl``) and its final
stage, built the release 1.1 views and patched copies, ran the project's
scripts and then the whole sign-off of the ECO's configuration with the
release bars (``signoff run signoff/harare_lpm_eco.toml -j 8 --release
--seed 2``). It took 10,051 s (2 h 48 min): about 59 minutes of building and
project scripts, of which the first 42 shared the machine with a CI
rehearsal, and 109 minutes of sign-off, of which DRC, the last check, ended
at 6,521 s.

Its last lines::

    PASS  frozen       6 of 6 items passed, 1066 s
    PASS  slack        36 of 36 items passed, 1556 s
    PASS  ir           2 of 2 items passed, 3556 s
    PASS  mutants      2 of 2 items passed, 3686 s
            note: survivor 91 (control): rtl/lpm_bank_queue.v:60: u_level1.g_bank[1].u_queue.first_valid stuck at 1 in 'end else if (held_valid) begin', in the logic of u_level1.g_bank[1].u_queue.head_valid
    PASS  drc          3 of 3 items passed, 6521 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 180312 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 synth_cells=93704 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21876 wire_length_um=9.6778e+05 power_mw=152.9 period_ns=0.8695 setup_slack_ns=0.019478 hold_slack_ns=0.012763 timed_endpoints=91140 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695
    SIGNOFF PASS harare_lpm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check stood not applicable because the clone had no locked copy
beside it to compare with. It was run on its own in the project's working
checkout (``signoff run signoff/harare_lpm_eco.toml --only lock``) and
passed. The 15 recorded figures are those of run r17, and the record check
compared them with ``runs/signoff.csv``.

Before the sign-off, ``make signoff`` ran:

- ``make check-floorplan``, ``make check-layout`` and ``make four-state``:
  pass.
- ``make eco-scan-shift``: 16 chains passed (21,886 flops).
- ``make eco-reserved-coupling``: exit 0, every case as in run r16 to the
  tenth of a picosecond.
- ``make eco-check-views``: pass in both modes at SS and FF.

.. list-table:: Reserved-track cases, setup and hold worst slack in ps and pins over their slew limit
   :header-rows: 1

   * - Case
     - Release 1.0 (r15; clock_x2 and crossing_x2 from r16)
     - Release 1.1 (r18)
   * - normal (empty tracks)
     - +31.3 / +12.7 / 0
     - +16.8 / +13.0 / 0
   * - filled (top wires, couplings once)
     - +30.2 / +8.3 / 0
     - +10.6 / +10.5 / 0
   * - filled_x2 (twice on signals)
     - +6.2 / +8.3 / 0
     - +10.6 / +10.5 / 0
   * - filled_x0 (not counted)
     - +28.7 / +11.6 / 0
     - +17.4 / +13.1 / 0
   * - clock_x2 (twice on every net)
     - -2.5 / -1.7 / 43
     - +2.1 / +5.8 / 0
   * - crossing_x2 (M6 crossings twice too)
     - +6.1 / -1.1 / 43
     - +1.8 / +6.3 / 0

The release 1.0 final DEF that the clone rebuilt has the SHA-1
``714eb58431d784c7f60c3216b23c8e7d10a59e25``, the same as run r15's, so
``make layout`` still rebuilds release 1.0 byte for byte.

DRC windows: this run drew with ``--seed 2``, as run r17 did, and its deck
ran on 456 windows at 456 distinct places of the die's grid of 53 x 43
(``runs/r18_drc_windows.txt``, written by ``checks/drc_windows.py`` from the
run's window files, each placed by the median of its shapes; given a folder with no window file, the script exits 1). Run r17 counted
660 windows covered by the two releases' draws together (252 shared). The
lists behind that count stood in build folders of a machine that has since
been replaced, so r18's list was not compared with r17's; the 660 rests on
run r17's count.
