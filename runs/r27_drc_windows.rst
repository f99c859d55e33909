r27: more DRC windows on release 2.0's final layout
===================================================

Sign-off's drc check draws 456 of the die's 2,279 windows at each seed, so
two more draws ran on release 2.0's signed-off layout (final DEF sha1
``b480c90024cc7b6a627cb839c8be1326ddbd22de``, the one of runs r25 and r26),
in the working checkout::

    signoff run signoff/harare_lpm_2_0.toml --only drc --seed 5 --out <folder>
    signoff run signoff/harare_lpm_2_0.toml --only drc --seed 6 --out <folder>

The thread count and the machine's load beside these draws were not
recorded, so the times compare with nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 36

   * - Draw
     - Result
     - Time (s)
     - Windows
     - Markers in the 13 stock rules, not judged
   * - ``--seed 5``
     - PASS, 3 of 3
     - 1,623
     - 456, 273 among r25's
     - 195,730
   * - ``--seed 6``
     - PASS, 3 of 3
     - 2,119
     - 456
     - 199,358

The windows of each draw are listed in ``runs/r27_drc_windows_seed5.txt``
and ``runs/r27_drc_windows_seed6.txt`` (from ``checks/drc_windows.py``).
With run r25's draw at ``--seed 4`` the three cover 778 of the 2,279
windows; the other 1,501 were never checked on release 2.0. A draw at
``--seed 7`` was started and lost, unfinished, when the machine was
restarted; it gave no result and is not counted.
