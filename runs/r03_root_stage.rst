r03: a root-read pipeline stage, tried and left out
===================================================

Placement (r02) left one path at -9.1 ps: the port's VRF register through
the 64-entry root table read and the level-0 walk checks into the level-0
lane queue. A pipeline register after the root table read was added, which
moved the level-0 lane queue write to edge 2 and the full-depth latency to
23 cycles, within the limit of 25.

The testbench's workload run then measured 3333 lookups per 1000 cycles,
against 3393 without the stage. At BANKS = 6 the 32-entry reorder buffers
bind: with a mean walk latency of about 34 cycles, a port keeps about 32
walks in flight, so each added cycle of latency costs about 1/34 of the
rate.

Meanwhile the clock tree and repair on the netlist without the stage gave
+5.9 ps after the tree, +10.2 ps after global routing and +53.3 ps after
detailed routing (setup at SS, flow estimate), with hold at +15.0, +14.3 and
-1.9 ps. The stage was therefore taken out again, and the two other fixes of
r02 (per-level copies of the table-operation fields, per-unit core reset
registers) were kept.

.. list-table::
   :header-rows: 1

   * - RTL
     - Latency (cycles)
     - Lookups per 1000 cycles
     - Cells
   * - without the stage
     - 22
     - 3393
     - 92,410
   * - with the stage
     - 23
     - 3333
     - 94,578

The routed figures above come from the flow's own estimate, not from
sign-off's extraction.
