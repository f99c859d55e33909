r14: whole record run on the layout of commit 8ad0059
=====================================================

Run r13 left the record check failing on four figures that the record lacked,
because the record had come from a run of the figure-giving checks alone. A
whole run with ``--record`` on the same layout writes every figure the checks
give::

    signoff run signoff/harare_lpm.toml -D layout=build/snap7 -j 8 --record

What is known of it
-------------------

The machine running it was shut down before its last lines were read, and its
log and reports went with the machine. What survived is the record itself,
``runs/signoff.csv``, written with fifteen figures. Its verdict is therefore
not known here, and this run signs nothing off.

While it ran, its progress showed lock, design, placement, bench, crossings,
coverage, grid, equiv, macros, power, lvs, ir, clocks, sdc, constrained and
routing passing; DRC and the checks after it had not printed. Those lines are
not kept.

The record against the earlier one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r13)
     - After (r14)
   * - ``setup_slack_ns``
     - 0.034799
     - 0.034799
   * - ``hold_slack_ns``
     - 0.011698
     - 0.011698
   * - ``power_mw``
     - 152.811
     - 152.811
   * - ``wire_length_um``
     - 966631
     - 966631
   * - ``timed_endpoints``
     - missing
     - 91140
   * - ``exceptions``
     - missing
     - 7
   * - ``excepted_endpoints``
     - missing
     - 400
   * - ``max_delays_ns``
     - missing
     - 0.8695

The other seven figures (three areas, the cell count, the period and two bench figures) are
unchanged. The record is what the release run r15 compares with; r15 is the
run that decides.
