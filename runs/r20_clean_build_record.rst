r20: release 1.2 from a clean checkout, and its figures recorded
================================================================

``make signoff`` ran in a fresh clone of commit ``705b220`` with ``build/``
empty and an empty ``HOME``. For its first 26 minutes it shared the machine
with a CI rehearsal of the same commit. It rebuilt release 1.0 (synthesis
from the restored copy, the layout flow), applied the release 1.1 ECO and
the release 1.2 ECO, built the release 1.2 views and ran the project's
scripts, all of which passed, in 35 minutes. It then stopped at the sign-off
itself, which refused ``--release`` together with ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The Makefile now runs the release sign-off without ``--record``, and
``make signoff-record`` writes the figures first, in a run of its own on the
same build. That run (``signoff run signoff/harare_lpm_1_2.toml -j 8 --seed 3
--record --only bench,size,placement,routing,power,slack,exceptions,constrained,goals,record``)
took 28 minutes in the same clone and wrote 15 figures of release 1.2 to
``runs/signoff.csv``::

    PASS  power        4 of 4 items passed, 635 s
    PASS  slack        36 of 36 items passed, 643 s
    PASS  routing      6 of 6 items passed, 1522 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 synth_cells=93897 die_area_um2=2.2313e+05 core_area_um2=2.1904e+05 cell_area_um2=21877 wire_length_um=9.6779e+05 power_mw=152.9 period_ns=0.8695 setup_slack_ns=0.018364 hold_slack_ns=0.012763 timed_endpoints=91140 exceptions=7 excepted_endpoints=400 max_delays_ns=0.8695

Its goals check failed only because the run left out the frozen check,
which measures the cells moved and removed that two goals read. The record
target now takes the frozen check too.

Final DEFs
----------

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
     - SHA-1
     - Same as
   * - 1.0
     - ``build/flow/final.def``
     - ``714eb58431d784c7f60c3216b23c8e7d10a59e25``
     - run r15
   * - 1.1
     - ``build/eco/final.def``
     - ``4227af241a35a588236c170b606caec91ba76f89``
     - run r19, built before the change
   * - 1.2
     - ``build/eco_1_2/final.def``
     - ``e761bdafa6b45e4c5fba9e018e21856c99fa9f1c``
     - run r19

Project scripts
---------------

- ``make check-floorplan``, ``make check-layout`` (release 1.0) and
  ``make eco-1.2-check-layout``: pass, the last with 96.9% of the trunk on M6
  and M7, 0 shapes on reserved tracks, 0% SLVT and port registers within
  8.4 ps.
- ``make eco-1.2-changes``: 4 cells added, 0 resized, moved or removed; 4
  nets added, 8 rerouted.
- ``make four-state``: pass. ``make sync-delay``: ``core_reset``,
  ``apb_reset`` and ``table_error`` pass with every synchroniser a cycle
  slow.
- ``make eco-1.2-scan-shift``: 16 passed, 0 failed.
- ``make eco-1.2-reserved-coupling``: every case as in run r19, to the
  tenth of a picosecond (clock_x2 +2.1 / +5.8 ps, crossing bound +1.8 /
  +6.3 ps, no pin over its limit).
- ``make eco-1.2-check-views``: pass in both modes at SS and FF.

Stage times: layout of release 1.0 about 8 minutes, the release 1.1 ECO
6 minutes, the release 1.2 ECO and its final stage 39 seconds.

The CI rehearsal of the same commit passed every step in 1,577 s (26 min)
while sharing the machine with this run.
