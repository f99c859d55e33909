r01: trial synthesis sets BANKS
===============================

The full RTL was synthesized at SS with the grade's LVT and RVT libraries, the
SRAM's library last, registers kept for the register-by-register checks, and
lane queues of ten walks. The rule is to set BANKS within 6 to 8 to come
nearest 80,000 cells.

.. list-table::
   :header-rows: 1

   * - BANKS
     - Cells
     - Without buffers
     - Flops
     - Macros
     - Area with macros (um2)
     - SLVT
   * - 6
     - 92,410
     - 90,586
     - 21,587
     - 30
     - 114,765
     - 0%
   * - 7
     - 101,675
     - 99,410
     - 22,405
     - 35
     - 132,455
     - 0%
   * - 8
     - 104,572
     - 102,393
     - 23,223
     - 40
     - 149,804
     - 0%

BANKS is set to 6. The counts lie above the first estimate because every
register is kept and the lane queues hold ten walks, the depth at which the
cycle model reaches its knee.

The testbench's sustained workload then measured 3393 lookups per 1000 cycles
at BANKS = 6, against 3.392 a cycle from the cycle model. The locked goal of
3500 was written for BANKS = 8, so it stays open in the sign-off pending list.
The requirement's 3.2 at BANKS = 6 is met.

Synthesis's own layout estimate gave +1 ps of setup slack at 6. The worst
path ran from an SRAM's read data through the ECC decoder to the capture
register.
