r24: release 2.0's power on the traffic window
==============================================

Sign-off's bench, frozen, electrical, slack, power, IR and goals checks ran
on the third layout of run r23 (``signoff run signoff/harare_lpm_2_0.toml
--only bench,power,ir,slack,electrical,frozen,goals -j 6 --seed 4``). The
window is the one of run r22, and the run printed the same measured cycles.
That layout's logic, gates and SRAM chains are those of the final layout;
only its pins and the repairs after the clock repair differ::

    PASS  bench        16 of 16 items passed, 99 s
    FAIL  frozen       2 of 4 items passed, 276 s
            fail pins: 376 changes: paddr[10] (was M5 246.336 0.0 246.36 0.084, is M5 235.296 0.0 235.32 0.084), ...
    PASS  electrical   13 of 13 items passed, 678 s
    PASS  slack        36 of 36 items passed, 680 s
    PASS  power        4 of 4 items passed, 716 s
            note: activity is counted from 15444.5 to 18922.5 ns of the run's 19688.2
    PASS  ir           2 of 2 items passed, 1444 s
    figures: bench_lookups_per_kcycle=3393 bench_full_depth_latency_cycles=22 power_mw=110.24 period_ns=0.8695 setup_slack_ns=0.003001 hold_slack_ns=0.013255

The window figure is 110.2 mW, 64.0% of release 1.2's 172.2 mW on the same
window (run r22), under the goal of 129.1 mW. The goals check failed only
because the run left out the check that measures the die area. The frozen
check failed on the pins, which the fourth layout copies from release 1.2
(run r23).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window at TT, sign-off's groups
     - Release 1.2 (mW)
     - Release 2.0 (mW)
     - Cut (mW)
   * - Macros
     - 97.8
     - 57.1
     - 40.7
   * - Clock network
     - 19.1
     - 15.7
     - 3.4
   * - Sequential
     - 33.8
     - 17.4
     - 16.4
   * - Combinational
     - 21.5
     - 20.1
     - 1.4
   * - Total
     - 172.2
     - 110.2
     - 62.0
   * - Leakage, within the groups
     - 3.9
     - 3.9
     - 0.0
   * - Static IR drop, worst rail
     - 1.08% (7.53 mV)
     - 0.72% (5.04 mV)
     -

Power by register group (``checks/power_groups.py``) against the estimate
of the specification, section Power:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group, window
     - Release 1.2 (mW)
     - Estimate (mW)
     - Release 2.0 (mW)
   * - SRAM macros
     - 97.8
     - 56.8
     - 57.1
   * - Lane queue spare entries
     - 12.9
     - 1.2
     - 2.5
   * - Reorder buffer slots
     - 3.3
     - 0.1
     - 0.6
   * - Bypass stages
     - 2.6
     - 0.0
     - 0.0
   * - Bank access contexts, all levels
     - 1.1
     - 0.7
     - 0.8
   * - Clock tree buffers
     - 18.8
     - 13
     - 14.4
   * - Clock gates
     - 0.2
     - 1.4
     - 1.2
   * - Other cells
     - 21.7
     - 18 to 20
     - 20.2

The lane queue and reorder buffer flops kept more than the estimate: their
D pins follow the write bus in every cycle now that the hold multiplexers
are gone, as the design review's finding Q2 foretold. The SRAM figure is
1.90 mW a macro at the window's duty of 0.560, against 1.89 mW estimated.
