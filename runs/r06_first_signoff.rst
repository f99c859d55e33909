r06: first whole sign-off, stopped in DRC
==========================================

The whole sign-off ran on the layout of commit ``561817a`` (a copy of its
final stage), with four jobs. An earlier whole run on the layout before that
commit had failed ``grid`` and ``ir``: the 70 SRAM clock drivers added at the
clock tree stage had their 140 supply pins on no net, since they are held
dont_touch and the supply join passed them by. The fix releases each held
cell for the join alone, and the rebuilt layout joins all 140 pins.

Every check but DRC had passed after 2 hours 18 minutes, when the run was
stopped in favour of the layout of run r07. DRC had finished 216 of its 456
windows.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 105 s
  PASS  design       14 of 14 items passed, 142 s
  PASS  structure    7 of 7 items passed, 171 s
  PASS  placement    4 of 4 items passed, 250 s
  PASS  equiv        6 of 6 items passed, 452 s
  PASS  grid         7 of 7 items passed, 565 s
  PASS  crossings    8 of 8 items passed, 1076 s
  PASS  macros       7 of 7 items passed, 1760 s
  PASS  rtl          7 of 7 items passed, 2074 s
  PASS  bench        15 of 15 items passed, 2141 s
  PASS  coverage     3 of 3 items passed, 2188 s
  PASS  lvs          7 of 7 items passed, 2682 s
  PASS  electrical   13 of 13 items passed, 2762 s
  PASS  parasitics   3 of 3 items passed, 2768 s
  PASS  slack        36 of 36 items passed, 2776 s
  PASS  corners      17 of 17 items passed, 2778 s
  PASS  power        4 of 4 items passed, 3314 s
  PASS  ir           2 of 2 items passed, 5253 s
  PASS  gatesim      22 of 22 items passed, 5461 s
  PASS  exceptions   3 of 3 items passed, 6000 s
  PASS  constrained  19 of 19 items passed, 6002 s
  PASS  clocks       16 of 16 items passed, 6002 s
  PASS  sdc          23 of 23 items passed, 6003 s
  PASS  routing      6 of 6 items passed, 7217 s
  PASS  mutants      2 of 2 items passed, 8304 s

Static IR drop was 0.92% on VDD and 1.18% on VSS, fed at the M9 pins.

The mutation run left two survivors in control logic, caught 18 of 20
against a bar of 14. ``u_cdc.quiet`` stuck at 1 removes the quiet wait after
an APB reset. The simulator's synchronisers never take a metastable extra
cycle, and at the stated clocks the core answers the reset's empty operation
just in time, so the wait never mattered in the bench. The APB reset run now
repeats its short resets with the core clock a quarter slower, which fails
that mutant with a first read that completes early with stale data. The
other survivor, a bank queue whose head is valid during a core reset, reads
the SRAM while the core is in reset. Its read carries no lane and no walk,
and an assertion that no bank is accessed during the reset would have to
reach inside the design, which the bench must not do. It stays a survivor.

Not finished: DRC, and the goals, faults and record checks that follow it.
The finished DRC windows hold results in classes such as ``V4.M5.AUX.2``,
``V7.M8.AUX.2`` and ``LIG.S.4-5``, which were not judged against a stock
block's classes in this run.
