r22: release 1.2's power on the traffic window
==============================================

Sign-off's power and IR checks ran on release 1.2's final layout (final DEF
``e761bdafa6b45e4c5fba9e018e21856c99fa9f1c``) twice, once on the whole
``workload`` run (``signoff run signoff/harare_lpm_1_2.toml --only power,ir
-j 4``) and once on its traffic window (the same with
``signoff/harare_lpm_1_2_window.toml``, which adds the window to release
1.2's configuration). The run printed the window that it measures its
throughput on::

    workload: measuring from cycle 17762 to 21762
    FIGURE lookups_per_kcycle 3393

and sign-off took the activity from that window::

    PASS  power        4 of 4 items passed, 676 s
            note: activity is counted from 15444.5 to 18922.5 ns of the run's 19688.2
    PASS  ir           2 of 2 items passed, 1448 s
    figures: power_mw=172.2

The SRAM duty and the enable duty of each register group came from ``make
activity`` on the same run, and the power of each group from
``checks/power_groups.py`` on sign-off's power by instance. The whole-run
figure equals the recorded one of run r20.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Release 1.2 at TT
     - Window
     - Whole run
   * - Total (mW)
     - 172.2
     - 152.9
   * - Macros (mW)
     - 97.8
     - 96.9
   * - Clock network (mW)
     - 19.1
     - 18.3
   * - Sequential (mW)
     - 33.8
     - 30.4
   * - Combinational (mW)
     - 21.5
     - 7.3
   * - Leakage, within the groups (mW)
     - 3.9
     - 3.9
   * - SRAM duty, mean of 30 banks
     - 0.560
     - 0.130
   * - Static IR drop, worst rail
     - 1.08% (7.53 mV)
     - 1.08% (7.57 mV)

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Register group, window
     - Flops
     - Power (mW)
     - Load duty
   * - Lane queue spare entries
     - 8,892
     - 12.90
     - 0.093
   * - Reorder buffer next hop and status
     - 2,304
     - 3.27
     - 0.026
   * - Bypass stages
     - 1,380
     - 2.59
     - 0.000
   * - Lane queue heads
     - 908
     - 1.64
     - 0.89 to 0.92
   * - Bank access contexts, all levels
     - 462
     - 1.10
     - 0.560
   * - Other flops
     - 7,940
     - 12.27
     -
   * - Clock tree buffers
     - 1,297 cells
     - 18.82
     -

The window draws 19.3 mW more than the whole run, almost all of it
combinational (14.2 mW more) and sequential (3.3 mW more) as walks flow.
The macros draw nearly the same in both, since every macro clock runs free.
Release 2.0's goal is three quarters of the window figure, 129.1 mW. The
IR drop is no higher on the window, since the macros, which set the drop,
draw the same.
