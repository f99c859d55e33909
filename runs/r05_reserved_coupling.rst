r05: timing with the top's wires on the reserved M7 tracks
==========================================================

Sign-off extracts the routed layout with every third M7 track empty, but the
top routes its own signals there. ``make reserved-coupling`` puts a
minimum-width (0.032 um) M7 wire on each of the 2,745 reserved tracks of the
final layout, extracts again with coupling kept, and times setup at SS and
hold at FF. 1,409 block nets couple to the added wires, 4.36 pF in all. The
coupling counts once (a quiet neighbour), twice (a neighbour switching the
other way, for setup) and not at all.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - M7 slew, clock / signal (ps)
     - Pins over the slew limit
   * - tracks empty
     - +29.2
     - 0
     - +12.7
     - 60.4 / 60.0
     - 0
   * - wires, coupling x1
     - +25.5
     - 0
     - +3.7
     - 66.3 / 76.5
     - 4
   * - wires, coupling x2
     - -69.0
     - -274.6
     - (not the hold case)
     - 93.8 / 113.8
     - 88
   * - wires, coupling x0
     - +28.2
     - 0
     - +12.7
     - 57.7 / 59.6
     - 0

With the coupling doubled, the clock risers on M7 slow: the latest clk
arrival at SS rises by 137 ps, and the scan-in paths, which count from the
mean arrival at the port registers, lose about 165 ps:

::

  scan_in[7] -> u_level2.g_lane[1].u_lane.spare[3][31]/SI   +95.8 -> -69.0 ps

Hold is worst with the coupling counted once: the SRAM clocks arrive later
and the write-data pins lose about 10 ps (u_level2 bank SRAM wd_in[6],
+14.7 -> +3.7 ps). The ``tracks empty`` setup of +29.2 ps differs from the
final stage's +26.1 ps because the constraints are read after the
parasitics here, so the port budgets count from that extraction's mean
arrival.

The case stays open in the sign-off pending list. The fix lies in the clock
tree (less M7 riser length per sink, or shielding by layer choice within the
M6 and M7 rule) and in the scan-in buffering, not in the extraction. The x2
factor is a static bound on every coupled net, clocks included, without
timing windows, and couplings below the extractor's threshold are grounded
and not scaled.
