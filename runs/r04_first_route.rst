r04: first routed layouts
=========================

The BANKS = 6 netlist was taken through the clock tree, global and detailed
routing, repair on extracted wires and the GDS merge, on the 527.04 x
423.36 um outline. Seven runs led to the layout that sign-off first saw.
Setup is at SS, hold at FF, both from the flow's own timing on extracted
wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - Hold (ps)
     - DRC
     - What it showed
   * - A
     - trial (92,410 cells)
     - +53.3
     - -1.9
     - 0
     - one SRAM clock driver per channel: SRAM clock pins at 53.5 ps against 45 ps
   * - B
     - trial
     - +18.5
     - +13.3
     - 0
     - a chain of three buffers up each riser; the pclk root buffer 37 um off its pin
   * - C
     - trial
     - +24.9
     - +10.2
     - 0
     - one driver per macro, root buffers at their pins: no clock pin over its limit
   * - D, E
     - frozen RTL (93,734 cells)
     - +29.7
     - +10.7
     - 0
     - sign-off slack passed; electrical failed on 23,101 scan-enable pins at up to 141 ps
   * - F
     - frozen RTL
     - +31.1
     - +11.0
     - 0
     - scan-enable tree repaired at the tree stage with the case analysis lifted: 54 pins left
   * - G
     - frozen RTL
     - +26.1
     - +12.7
     - 0
     - a 20% slew margin at the tree stage and a second repair after global routing: 0 pins left

The scan-enable slews were invisible to the flow's repairs because the
functional constraints hold scan_en at 0, so the timer sees no transition on
it. Each leaf buffer of the placed enable tree drove 32 enable pins. The tree
is now repaired twice with the case analysis lifted.

After the fill cells were added, 767,000 supply pins were on no net, because
the supply connection rules are not kept in the database between stages. The
final stage now adds the rules again and joins the fill cells.

Every global route ended with 7 to 18 gcell edges above the 20% adjusted
capacity, all with free tracks, and detailed routing finished with no
violation. The run G figures: trunk wire on M6 and M7 98.1% (clk) and 99.0%
(pclk), 0 shapes on reserved M7 tracks, SLVT 0%, port registers 16.5 ps from
the mean clock arrival at SS.

Not run in these layouts: KLayout DRC and LVS outside sign-off, and the
equivalence of the routed netlist with the RTL (CI runs it).
