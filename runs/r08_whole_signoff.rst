r08: whole sign-off on the layout of run r07
=============================================

The whole sign-off ran on a copy of the final stage of the layout of commit
``5a8bd80`` (run r07), with eight jobs, in 1 hour 39 minutes. The testbench is that
of commit ``39818a5``, which ``make ci`` and this run both used.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 110 s
  PASS  design       14 of 14 items passed, 140 s
  PASS  structure    7 of 7 items passed, 185 s
  PASS  placement    4 of 4 items passed, 265 s
  PASS  bench        15 of 15 items passed, 274 s
  PASS  coverage     3 of 3 items passed, 412 s
  PASS  crossings    8 of 8 items passed, 499 s
  PASS  equiv        6 of 6 items passed, 538 s
  PASS  grid         7 of 7 items passed, 1460 s
  PASS  macros       7 of 7 items passed, 1551 s
  PASS  rtl          7 of 7 items passed, 1635 s
  PASS  electrical   13 of 13 items passed, 1867 s
  PASS  parasitics   3 of 3 items passed, 1876 s
  PASS  slack        36 of 36 items passed, 1884 s
  PASS  corners      17 of 17 items passed, 1890 s
  PASS  lvs          7 of 7 items passed, 1906 s
  PASS  power        4 of 4 items passed, 2010 s
  PASS  gatesim      22 of 22 items passed, 2050 s
  PASS  mutants      2 of 2 items passed, 2882 s
  PASS  ir           2 of 2 items passed, 3028 s
  PASS  exceptions   3 of 3 items passed, 3926 s
  PASS  constrained  19 of 19 items passed, 3927 s
  PASS  clocks       16 of 16 items passed, 3928 s
  PASS  sdc          23 of 23 items passed, 3928 s
  PASS  routing      6 of 6 items passed, 4829 s
  FAIL  drc          3 of 4 items passed, 5961 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  OPEN  goals        1 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL harare_lpm (not signed off):
    26 passed; failed: drc, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack from the sign-off timing reports, in ps, with 5% OCV and the 7%
aging derate on every cell:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +8.5
     - +144.4
     - +217.5
     - +36.9
     - +22.6
     - +13.2
   * - ``shift``
     - +223.1
     - +394.6
     - +489.3
     - +36.9
     - +22.6
     - +13.2

Coverage by all runs together is 99.0% of lines and 98.1% of branches.
Static IR drop, fed at the M9 pins, is 0.90% on VDD and 1.10% on VSS. Block
power at TT with the ``workload`` run's activity is 153.6 mW, of which 96.9 mW
is in the 30 SRAMs, whose figure comes from a typical-only view.

The mutation run catches all 30 mutants drawn over all modules and 19 of 20
in control logic, against bars of 26 and 14. The survivor is a bank queue
whose head is valid during a core reset. It only reads the SRAM during the reset, with no lane and no walk behind the
read, and the testbench may not look inside the design to see that access.
The rtl check rests 1,053 of its 67,386 compare points on random cycles, and
the equivalence check compares with ``scan_en`` held at 0.

DRC failed on one rule that stock blocks do not break: 13 markers of
``V7.M7.EN.1``, all on V7 cuts at y = 419.82 um. The power grid's M7 straps,
at the minimum width of 0.032 um, end at the top edge of the last M8 strap,
4 nm beyond the top cut of the M7-M8 via array, and the rule asks for 11 nm
of M7 on two opposite sides. The deck ran on 456 of the die's 2,279 windows,
so more such cuts may lie in the others. The fix is to carry the M7 straps
past the last M8 strap, or to stop the array one cut short, and to run DRC
again. It was found at the end of the session and stands in the pending
list. 187,669 markers lie in 13 rules that stock blocks break too, which the
check does not judge.

The record check had no row in ``runs/signoff.csv`` to compare with. A
``--record`` run on the same layout then wrote the file with the figures of
size, bench, placement, electrical, slack, power, ir and goals, all of which
passed again (goals open as listed).
