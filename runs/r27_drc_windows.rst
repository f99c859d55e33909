r27: more DRC windows on release 2.0's final layout
===================================================

Sign-off's drc check draws 456 of the die's 2,279 windows at each seed, so
four more draws ran on release 2.0's signed-off layout (final DEF sha1
``b480c90024cc7b6a627cb839c8be1326ddbd22de``, the one of runs r25 and r26).
Seeds 5 and 6 ran in the working checkout; the thread count and the
machine's load beside them were not recorded. Seeds 7 and 8 ran side by
side at six threads each in a clean clone of commit ``083b823``, on the
build that its CI rehearsal had made (``.ci/run``, 17 of 17 steps passed in
1,293 s alone, empty ``HOME``), whose final DEF has the same sha1 (final
GDS sha1 ``26a38fb20faeb61f2310f11e3c4644696e4f0c3c``)::

    signoff run signoff/harare_lpm_2_0.toml --only drc --seed 7 -j 6 --out <folder>
    signoff run signoff/harare_lpm_2_0.toml --only drc --seed 8 -j 6 --out <folder>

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
   * - ``--seed 7``
     - PASS, 3 of 3
     - 2,242
     - 456
     - 199,632
   * - ``--seed 8``
     - PASS, 3 of 3
     - 2,194
     - 456
     - 198,219

The windows of each draw are listed in ``runs/r27_drc_windows_seed5.txt``
to ``runs/r27_drc_windows_seed8.txt`` (from ``checks/drc_windows.py``).
With run r25's draw at ``--seed 4``, seeds 5 and 6 bring the windows
checked to 778 and seeds 7 and 8 to 1,008 of the 2,279; the other 1,271
were never checked on release 2.0. An earlier draw at ``--seed 7`` in the
working checkout was lost, unfinished, when the machine was restarted; the
one above ran again from the start.
