r07: scan order and repair against the reserved-track neighbour
================================================================

Run r05 left two causes of the misses with a wire on every reserved M7
track. Counting the coupling twice, the clock risers on M7 slowed and moved
the mean clock arrival by about 60 ps, and the four worst paths ran from a
``scan_in`` pin to the first flop of its chain, which lay up to 400 um away
behind seven buffers. That flop was whatever the nearest-neighbour order left
over at the far end, since only the end at ``scan_out`` had been chosen.
Signal nets with long M7 runs also rose to 114 ps of slew.

Three changes were made in the flow:

* Each chain now starts on the flop nearest its ``scan_in`` pin, as it already
  ended on the flop nearest ``scan_out``.
* The extraction of run r05 gave 0.141 fF of coupling for each um of block M7
  beside a reserved-track wire, nearly the kit's whole M7 figure of
  0.147 fF/um. The clock tree is built with it counted once on M7, and the
  slew and setup repairs at global routing count it twice. Hold is repaired
  without it, where hold is worst.
* The top keeps its nets quiet on the reserved tracks beside the block's M7
  clock wires (1,427 spans, 9,259 um in all, 0.8% of the reserved track
  length). ``make views`` writes the list, and ``make reserved-coupling``
  counts those couplings once.

The reserved-coupling script now also fails on a pin over its slew limit.

.. list-table::
   :header-rows: 1

   * - Extraction
     - r05 setup WNS (ps)
     - r07 setup WNS (ps)
     - r05 hold WNS (ps)
     - r07 hold WNS (ps)
     - r05 pins over slew limit
     - r07 pins over slew limit
   * - tracks empty
     - +29.2
     - +8.0
     - +12.6
     - +13.5
     - 0
     - 0
   * - wires, coupling x1
     - +25.5
     - +5.9
     - +3.6
     - +8.5
     - 4
     - 3
   * - wires, coupling x2 (clock x1 in r07)
     - -63.2
     - +0.7
     - (not the hold case)
     - (not the hold case)
     - 88
     - 30
   * - wires, coupling x0
     - +28.2
     - +5.5
     - +12.6
     - +12.8
     - 0
     - 0

The r05 figures here are from the same script run again on the layout of
commit ``561817a``, so they differ by a few ps from the record of r05.

Setup and hold now hold with every extraction. The placed worst slack rose
from -36.9 ps to +27.0 ps once the scan-in paths were short, but the routed
worst slack with the tracks empty fell from +26.2 ps to +2.5 ps, on the
request ports' paths into ``u_port2.tail``, where the hold repair had put a
buffer into a setup-critical path.

Still open: 30 pins over the 70 ps slew limit with the coupling counted
twice (up to 110.7 ps) and 3 with it counted once (up to 73.1 ps), all on
repair buffers whose nets were routed on long M7 runs after the repairs at
global routing, which are the last ones that see the neighbour. The case
stays in the sign-off pending list.

::

  case         setup_wns setup_tns  hold_wns  hold_tns  m7_clock m7_signal slew_over
  normal             8.0       0.0      13.5       0.0      54.6      54.0         0
  filled             5.9       0.0       8.5       0.0      69.0      73.1         3
  filled_x2          0.7       0.0       8.5       0.0      69.0     110.7        30
  filled_x0          5.5       0.0      12.8       0.0      53.2      54.9         0

A further run, not adopted, kept signals to M2-M6 in the routing layer
settings, with the detailed router's range reaching M7 for the trunks. M7 wire
rose to 44 mm in all, against 29 mm (20 mm of it signals) in the adopted
layout, so the signal range did not bind the routing inside the router's
range, and every figure got worse: setup -21.9 ps with the coupling counted
once and -36.1 ps counted twice, and 28 pins over the slew limit at up to
149.6 ps. Why the range did not hold was not found in this run.

::

  case         setup_wns setup_tns  hold_wns  hold_tns  m7_clock m7_signal slew_over
  normal             2.6       0.0      11.9       0.0      57.4      68.4         0
  filled           -21.9    -172.8       9.7       0.0      65.7      99.0         8
  filled_x2        -36.1    -298.9       9.7       0.0      65.7     149.6        28
  filled_x0          3.3       0.0      11.9       0.0      56.9      54.2         0
