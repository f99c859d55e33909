r17: whole sign-off of release 1.1 with --record, mutants missed
================================================================

The whole sign-off of the ECO's configuration ran on the layout of run r16
(``signoff run signoff/harare_lpm_eco.toml -j 6 --seed 2 --record``), to
write the record of release 1.1 and to see every check on the new layout
before a release run. ``--seed 2`` draws other mutants and DRC windows than
release 1.0's runs did. A first start at eight parallel checks, beside a
layout check and a constraint check, ran the machine's 47 GB out and was
killed; this one ran alone at six.

It passed 28 checks and failed one::

    PASS  frozen       6 of 6 items passed, 558 s
    PASS  slack        36 of 36 items passed, 842 s
    PASS  ir           2 of 2 items passed, 2001 s
    FAIL  mutants      1 of 2 items passed, 2872 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3848 s
            note: the deck ran on 456 of the die's 2279 windows; --seed draws others
            note: 180312 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=152.9 period_ns=0.8695 setup_slack_ns=0.019478 hold_slack_ns=0.012763 ...
    SIGNOFF FAIL harare_lpm_eco (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

The new draw left five survivors in the whole design (26 of 30 must be
caught) and three in control logic: a single-bit ECC position of one bank,
the clock of one root-table entry, a status and a next-hop bit of two
response crossbars, and three kinds of bank-queue head faults. The
testbench lacked the stimulus, not the design a feature, so the testbench of
release 1.1 was widened in a patched copy (``eco/bench.patch``, see the
specification's Verification section): a run that sweeps every bank of every
level and widened ``hotbank``, ``table_error`` and ``core_reset`` runs. With
it the same draw catches 30 of 30 and 19 of 20, and the default draw still
30 of 30 and 19 of 20 (runs of ``--only design,bench,coverage,mutants`` on
the widened bench). The one survivor left, a bank queue's head held valid
while the queue is empty, only adds SRAM reads of index 0 that no lane or
operation follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r15)
     - Release 1.1 (r17)
   * - Setup, SS, functional (ps)
     - +34.8
     - +19.5
   * - Hold, FF (ps)
     - +11.7
     - +12.8
   * - IR drop, VDD and VSS
     - 1.04%, 1.08%
     - 1.04%, 1.08%
   * - Power at TT (mW)
     - 152.8
     - 152.9
   * - Cells added, resized, moved, removed
     - -
     - 1,285, 35, 0, 0 (2,160 nets rerouted)
   * - Cell area (um2)
     - 21,778
     - 21,877
   * - Stock-rule DRC markers in the sampled windows
     - 185,319
     - 180,312

The two draws of DRC windows share 252 windows, so together they have now
checked 660 of the die's 2,279; the other 1,619 were never checked. The
count comes from the windows' own GDS files in the two runs' ``drc``
folders, each placed on the 53 x 43 grid of windows by the median of its
shapes.

The record's 15 figures for ``harare_lpm_eco`` are in ``runs/signoff.csv``.
The release run of ``make signoff`` compares with them.
