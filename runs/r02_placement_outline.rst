r02: placement on the starting outline and on the outline for 56%
=================================================================

The BANKS = 6 netlist (92,410 cells) was placed and repaired at SS with scan
flops, derates and uncertainty on two outlines. Both use two macro rows flush
with the core's top and bottom edges, three macros per level in each row, and
the logic band between them.

.. list-table::
   :header-rows: 1

   * - Outline
     - Band height
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - 578.88 x 466.56 um (67 x 54 steps)
     - 129 um
     - about 43%
     - -148
     - -13,500
   * - 527.04 x 423.36 um (61 x 49 steps)
     - 85.8 um
     - 56.2%
     - -9.1
     - -60

On the starting outline, which was sized for 40 macros, two kinds of path
failed. The table write data ran from one register in the crossing to the
write-data pins of all 30 SRAMs, and the core reset ran from one register to
every reset flop across the die. Both are wire, not logic. The smaller
outline, 56% utilization at about 5:4 as the requirement sets for RTL freeze,
shortens them enough to pass and leaves one path at -9.1 ps:

::

  Startpoint: u_port3.request_vrf[4]   (port request register)
  Endpoint:   u_level0.g_lane[3].u_lane.spare[0][7]
  ... 12 repeaters on the VRF fan-out to the root table read, then the
  level-0 walk checks, about 14 gates in all

The smaller outline is kept. The three paths are fixed in the RTL rather than
by the layout: a pipeline register after the root table read (the full-depth
latency goes from 22 to 23 cycles, within the limit of 25), registered copies
of the table-operation fields inside each level, and a copy of the core reset
register for each unit. Routing, the clock tree and hold were not run.
