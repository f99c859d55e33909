=====================
Harare-LPM Interface
=====================

Harare-LPM looks up IPv4 routes for four ingress pipelines. Each of its four
lookup ports takes a request of a VRF, a destination address and a tag, walks
that VRF's multibit trie and returns the next-hop index with the tag. Results
leave each port in the order its requests arrived. An APB slave on its own
clock writes and reads the table and the root pointers and reads the error
counters.

This document states what you see at the pins. The pipeline, the floorplan and
the budgets behind it are in the Harare-LPM Specification.

Ports
=====

The four lookup ports are numbered p = 0 to 3. All ports are active high except
the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 869.5 ps (1.15 GHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``req{p}_valid``
     - in
     - 1
     - clk
     - Request valid
   * - ``req{p}_ready``
     - out
     - 1
     - clk
     - Request ready, driven from a register
   * - ``req{p}_vrf``
     - in
     - 6
     - clk
     - VRF of the lookup
   * - ``req{p}_dst``
     - in
     - 32
     - clk
     - IPv4 destination address
   * - ``req{p}_tag``
     - in
     - 6
     - clk
     - Tag, returned unchanged with the result
   * - ``res{p}_valid``
     - out
     - 1
     - clk
     - Result valid for one cycle
   * - ``res{p}_tag``
     - out
     - 6
     - clk
     - Tag of the request
   * - ``res{p}_next_hop``
     - out
     - 16
     - clk
     - Next-hop index, 0 unless the status is 0
   * - ``res{p}_status``
     - out
     - 2
     - clk
     - Result status (see `Results`_)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 21
     - pclk
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``
     - out
     - 1
     - pclk
     - APB ready
   * - ``pslverr``
     - out
     - 1
     - pclk
     - APB error response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

All result outputs and ``req{p}_ready`` come from registers. The scan ports
carry chains only in the netlist after scan insertion. In the RTL ``scan_in``
is not read and ``scan_out`` is 0.

Lookups
=======

Requests
--------

A request transfers at a rising edge of ``clk`` at which ``req{p}_valid`` and
``req{p}_ready`` are both 1. The block samples ``req{p}_vrf``, ``req{p}_dst``
and ``req{p}_tag`` at that edge only. ``req{p}_ready`` does not depend on
``req{p}_valid``, and the block places no further rule on the sender, so
``req{p}_valid`` can be withdrawn before a transfer.

A port that is not back-pressured accepts one request every cycle.
``req{p}_ready`` is 0 in the next cycle when either of these holds after the
current cycle's transfer:

* the port has 32 lookups outstanding, which fills its reorder buffer
* the port's queue at the first trie level has no free entry, which happens
  when walks of this port stall on bank conflicts

The tag is not interpreted and need not be unique.

Results
-------

A result is valid for one cycle, with ``res{p}_valid`` at 1. There is no
back-pressure, so you must take every result in the cycle it appears. Each
port returns at most one result a cycle, and its results come back in the order
its requests were accepted. The order between ports is free.

Without bank conflicts the result register is loaded at the 22nd rising edge
of ``clk`` after the edge that accepted the request, whatever the depth of the
walk. A table operation on a bank that the walk reads counts as a conflict.
The limit is 25 cycles. With conflicts the latency grows, but no result
is lost, duplicated or reordered.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 58

   * - Status
     - Meaning
     - ``next_hop``
     - Cause
   * - 0
     - hit
     - entry's ``next_hop``
     - The walk reached an entry with ``child`` = 0 and ``route`` = 1.
   * - 1
     - no route
     - 0
     - The VRF's root pointer is not valid, or the walk reached an entry with
       ``child`` = 0 and ``route`` = 0.
   * - 2
     - uncorrectable ECC error
     - 0
     - An entry that the walk read had an uncorrectable error.
   * - 3
     - table error
     - 0
     - A pointer that the walk followed is malformed (see `Walk`_).

With even placement of the table (see `Bank conflicts`_) the four ports
together sustain at least 3.2 lookups a cycle at ``BANKS`` = 6, the size that
is built. The testbench's ``workload`` run, with saturated ports, full-depth
walks and a uniformly drawn bank at every level, measures 3400 lookups per
1000 cycles over 4,000 cycles.

Table format
============

Entries
-------

The trie has five levels. Each level has ``BANKS`` banks of 2048 entries. The
block is built with ``BANKS`` = 6, and the ``CONFIG`` register reports it. An
entry is 32 bits. It is stored with seven check bits as a 39-bit SEC-DED
codeword {check[6:0], data[31:0]}.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - ``next_hop``
     - Next-hop index, returned when the walk ends here with a hit
   * - 15
     - ``child``
     - 1: the walk goes on to the child array at the next level
   * - 14
     - ``route``
     - 1: ``next_hop`` is valid. Read only when ``child`` is 0
   * - 13:11
     - reserved
     - Ignored
   * - 10:7
     - ``bank``
     - Bank of the child array at the next level
   * - 6:0
     - ``base``
     - Start of the child array, in units of 16 entries

Root pointers
-------------

Each of the 64 VRFs has a 12-bit root pointer that names its level-0 array.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 11
     - ``valid``
     - 1: the VRF has a table. Cleared by core reset
   * - 10:7
     - ``bank``
     - Bank of the level-0 array
   * - 6:0
     - ``base``
     - Start of the level-0 array, in units of 16 entries

Walk
----

Level L indexes its array with its own bits of the destination and the stride
of that level.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 60

   * - Level
     - Stride
     - Destination bits
     - Index into the bank
   * - 0
     - 8
     - ``dst[31:24]``
     - {base[6:4], dst[31:24]}
   * - 1
     - 8
     - ``dst[23:16]``
     - {base[6:4], dst[23:16]}
   * - 2
     - 8
     - ``dst[15:8]``
     - {base[6:4], dst[15:8]}
   * - 3
     - 4
     - ``dst[7:4]``
     - {base[6:0], dst[7:4]}
   * - 4
     - 4
     - ``dst[3:0]``
     - {base[6:0], dst[3:0]}

The base and bank come from the root pointer at level 0 and from the entry read
at the level above otherwise. A stride-8 array holds 256 entries and must start
on a 256-entry boundary, so its base must have bits [3:0] at 0. A stride-4
array holds 16 entries.

A walk follows these rules in order:

#. The root pointer of the request's VRF is read. If ``valid`` is 0 the walk
   ends with status 1. If ``bank`` is not below ``BANKS`` or ``base[3:0]`` is
   not 0, it ends with status 3.
#. At each level the entry is read and checked. An uncorrectable error ends the
   walk with status 2. A single-bit error is corrected, and the walk goes on
   with the corrected entry.
#. If ``child`` is 1, the walk ends with status 3 when the level is 4, when
   ``bank`` is not below ``BANKS``, or when the next level has stride 8 (this
   level is 0 or 1) and ``base[3:0]`` is not 0. Otherwise the walk reads the
   child array at the next level.
#. If ``child`` is 0, the walk ends with status 0 and the entry's ``next_hop``
   when ``route`` is 1, and with status 1 when ``route`` is 0.

An entry with ``child`` = 0 is a leaf, so the table is leaf-pushed. A walk
that ends early still passes the later levels in its turn, which is why its
latency equals that of a full-depth walk.

Registers
=========

Protocol
--------

The APB slave follows APB3 with ``pready`` and ``pslverr``. There is no
``pstrb`` or ``pprot``, so every write is a full 32-bit word, and
``paddr[1:0]`` are ignored.

Registers marked *local* in the map answer in the first access cycle, with no
wait states. Registers marked *core* are served by the core on ``clk``, so an
access to them adds wait states until the core answers. The number of wait
states varies with the phase of the two clocks and is typically a few ``pclk``
cycles, so do not rely on a fixed count. The core carries out one operation at
a time. Because APB completes one transfer before it starts the next, an access
never finds the core busy, except just after an APB reset (see `APB reset`_).

``pslverr`` is 1, together with ``pready``, in the completing cycle of an
access that fails. A failed access has no effect, except for the aborted write
described under `Operations during a core reset`_. These accesses fail in their
first access cycle:

* a table address whose level is above 4, or whose bank is not below
  ``BANKS``
* an address in the register page (0x100000 to 0x1FFFFF) that the map does not
  list, including every address from 0x100118 up
* a write to a read-only register, or a read of ``ERR_CLEAR``
* a core access while the APB side sees the core in reset

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Address
     - Name
     - Access
     - Function
   * - 0x000000 to 0x0FFFFC
     - ``TABLE``
     - RW, core
     - One table entry. ``paddr[19:17]`` is the level (0 to 4),
       ``paddr[16:13]`` the bank and ``paddr[12:2]`` the index. A write
       encodes the entry, XORs the codeword with the injection masks and
       writes it to the bank. A read returns the corrected entry (the raw data
       bits when the error is uncorrectable) and records the outcome in
       ``TABLE_ECC``.
   * - 0x100000 to 0x1000FC
     - ``ROOT``
     - RW, core
     - Root pointer of the VRF in ``paddr[7:2]``, in bits [11:0]. Bits [31:12]
       read as 0 and are ignored on write.
   * - 0x100100
     - ``INJECT_DATA``
     - RW, local
     - XOR mask for codeword bits [31:0] of every later table write
   * - 0x100104
     - ``INJECT_CHECK``
     - RW, local
     - Bits [6:0]: XOR mask for codeword bits [38:32] (the check bits) of
       every later table write. Bits [31:7] read as 0.
   * - 0x100108
     - ``TABLE_ECC``
     - RO, local
     - Bits [1:0]: outcome of the last table read (0 clean, 1 corrected,
       2 uncorrectable). Bits [31:2] read as 0.
   * - 0x10010C
     - ``ERR_COUNT``
     - RO, core
     - Bits [15:0]: corrected errors. Bits [31:16]: uncorrectable errors.
       Both saturate at 0xFFFF.
   * - 0x100110
     - ``ERR_CLEAR``
     - WO, core
     - Any write clears both error counters.
   * - 0x100114
     - ``CONFIG``
     - RO, local
     - Bits [3:0]: ``BANKS``. Bits [7:4]: 5 (levels). Bits [15:8]: 32 (reorder
       buffer depth). Other bits 0. The value is 0x00002056 at ``BANKS`` = 6.

The address of a table entry is (level << 17) | (bank << 13) | (index << 2).
For example, index 0x105 of bank 3 at level 1 is at 0x026414.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Cleared by
     - Not changed by
   * - ``INJECT_DATA``, ``INJECT_CHECK``, ``TABLE_ECC``
     - APB reset (to 0)
     - core reset
   * - Error counters
     - core reset, write to ``ERR_CLEAR``
     - APB reset
   * - Root ``valid`` bits
     - core reset
     - APB reset
   * - Root ``bank`` and ``base``, table entries
     - nothing
     - every reset

Root ``bank`` and ``base`` and the table entries have no defined value until
they are written. Write every entry that a valid root pointer can reach before
you set that pointer's ``valid`` bit, because an entry that was never written
can read with any value and any ECC outcome. Only a lookup that reads an
entry that was never written is affected. It can return any status and next
hop, and its read can count as an error.

Error detection
---------------

A single flipped bit anywhere in the 39-bit codeword, check bits included, is
corrected and counted as corrected. Two flipped bits are detected and counted
as uncorrectable. Three or more flipped bits are not covered by the code and
have no defined outcome. To make a test error, set ``INJECT_DATA`` or
``INJECT_CHECK`` and write the entry. The masks stay in force for every later
table write until you clear them.

Every read of a bank is counted by its outcome: walk reads at every level and
table reads over APB. A walk that has ended passes the later levels without a
read, and is not counted there. The table is not scrubbed, so each read of a
word with an error counts again.

The counters are updated through a pipeline of a few ``clk`` cycles, so a
snapshot can miss the errors of the last few cycles before it. What you can
rely on is that an ``ERR_COUNT`` read includes, and an ``ERR_CLEAR`` write
clears, the errors of every walk whose result left the block and of every
table read that completed before the access started. The errors of a walk
still in flight when the access starts, or accepted while it is in progress,
can be counted before it or after it.

``TABLE_ECC`` is updated by every table read that completes without
``pslverr``.

Outputs when idle
=================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Value
   * - ``res{p}_valid``
     - 0 except in the cycle a result is returned
   * - ``res{p}_tag``, ``res{p}_next_hop``, ``res{p}_status``
     - Loaded only with a result, and held until the next one. 0 after core
       reset until the first result.
   * - ``req{p}_ready``
     - 0 while the core is in reset (see `Core reset`_). Otherwise 1 unless
       the port is back-pressured.
   * - ``prdata``
     - 0 except in the completing cycle of a read without ``pslverr``, and
       in the cycles described under `APB reset`_
   * - ``pready``
     - 0 while ``psel`` or ``penable`` is 0, and while the APB side is in
       reset, except for the cycles described under `APB reset`_
   * - ``pslverr``
     - 0 except in the completing cycle of a failed access, and in the cycles
       described under `APB reset`_
   * - ``scan_out``
     - 0 in the RTL. After scan insertion it shows the last register of each
       chain, and is not checked in functional mode.

Shared resources and ordering
=============================

This section gives the outcome wherever two requests can meet on one resource,
or states that the order is free.

Bank conflicts
--------------

Every child array lies whole in the bank that its pointer names, and a bank
reads one entry a cycle. When walks of two or more ports need one bank at one
level in the same cycle, the bank's arbiter serves them in round-robin order.
It admits up to two walks a cycle into its two-entry queue as long as there is
room, and the bank reads one of them each cycle. The order between ports is
free. The losers stall, their ports' ``req{p}_ready`` can fall, and nothing is
lost or reordered within a port.

The rate given under `Results`_ holds only for even placement, in which the
arrays that the traffic reaches are spread evenly over the banks of each
level. Traffic
that meets one array runs at one lookup a cycle in total at that level, shared
by the ports in round-robin order. For example, four ports that look up one VRF
all read that VRF's level-0 array, and four ports that look up destinations in
one /8 all read one level-1 array. To avoid this, place the level-0 arrays of
busy VRFs in different banks, and spread the child arrays of each level over
all banks.

Table write and walk on one entry
---------------------------------

A table operation always wins its bank's arbitration. If a table write and a
walk reach the arbiter of one bank in the same cycle, the write enters the bank
queue first, so the walk reads the new entry. A walk that entered the queue in
an earlier cycle reads the old entry. A walk always reads a whole entry, old or
new, and never a mixture. A table read that meets a walk has no effect on the
walk, and their order is free.

A walk that is in flight when a table write completes can read the old entry or
the new one. A walk accepted after the write has completed (``pready`` with
``pslverr`` = 0) reads the new entry. Each table write takes one bank cycle.

Root write and walk on one VRF
------------------------------

A root pointer is written as a whole. A walk accepted after the root write has
completed reads the new pointer. A walk accepted before may read the old
pointer or the new one, and never a mixture.

Changing a route
----------------

A walk reads each level once, so one walk can read an old pointer at one level
and a new array below it. To change a subtree without wrong results, write the
new arrays into free entries first, then switch the one pointer to them. Each
walk then finds either the old route or the new one.

Freed arrays
------------

After the write that makes an array unreachable completes, you must wait at
least 1 us before you write any entry of that array or of any array below it.
A walk that read the old pointer before the switch can still be reading below
it for a while, and it would find the new contents. The rule follows from the
worst case, in which every lane of every level meets one bank:

* A walk that read the old pointer has at most five more levels to read, when
  the pointer is a root pointer.
* At each level the walk waits behind at most nine older walks in its lane
  queue of ten.
* Each of those ten walks gets its bank within five cycles (four lanes in
  round-robin order plus one table operation).
* The level itself takes four cycles, and a credit returns two cycles after
  the next queue pops.
* A walk waits at most one cycle in its bank queue.

That gives at most 10 x 5 + 4 + 2 + 1 = 57 cycles a level and about 285 cycles
for five levels, which is taken as 300 cycles, or about 261 ns at 869.5 ps a
cycle. The 1 us wait is more than three times this bound, and it also covers
the time from the bank write to ``pready``, which only adds margin.

Reset
=====

Each reset is synchronised in its own clock domain, and the logic behind it
resets synchronously, so its clock must run while the reset is asserted.
``pclk`` can stop while no APB access is in progress and ``presetn`` is high.
After power-up the two resets can be asserted and released in any order. A
reset of one domain alone leaves the other working as described below. No port
accepts a transfer while the logic behind it is in reset.

At power-up you must assert both resets with both clocks running, and they
must overlap as follows:

* ``presetn`` is low for at least three ``pclk`` cycles.
* ``rst_n`` stays low until ``presetn`` has been low for those three cycles,
  so that the core reset does not end before the APB reset has taken effect.

The two resets can then be released in either order. Otherwise the answer
toggle of the clock crossing, which has no reset, can start with an unknown
value, and a core access can then hang or an operation that was never
requested can run.

Core reset
----------

``rst_n`` needs no minimum width. A pulse that no rising edge of ``clk``
samples has no effect, and one that the synchroniser samples at one edge or
more resets the core as described below. A pulse shorter than a ``clk`` cycle
can be sampled at one edge or at none. ``req{p}_ready`` is 0 in every cycle in
which the port logic is in reset, whatever the width of the pulse, so no
request transfers into a port in reset.

``rst_n`` passes a three-stage synchroniser. Its output closes
``req{p}_ready`` at once and resets the rest of the core through one more
register, so the core logic enters reset four or five rising edges of ``clk``
after ``rst_n`` falls, and leaves it four or five edges after ``rst_n`` rises.
``req{p}_ready`` thus closes one cycle before the logic enters reset and
reopens only after the logic has left it. Edges below are counted from the
first rising edge of ``clk`` after the change of ``rst_n``, and a value at an
edge is the value that the edge samples.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Seen at the pins
   * - Request transfers
     - A request can still transfer at the first four edges after ``rst_n``
       falls. It is dropped without a result. From the fifth edge no request
       transfers until ``req{p}_ready`` is 1 again.
   * - Results
     - ``res{p}_valid`` can be 1 at the first six edges after ``rst_n``
       falls, with correct results. From the seventh edge, no result of a
       request accepted before the reset appears.
   * - ``req{p}_ready`` after the reset
     - 0 at the first five edges after ``rst_n`` rises, and 1 from the sixth
       or seventh edge.
   * - Table and root pointers
     - Table entries keep their contents, and so do the ``bank`` and ``base``
       fields of the root pointers. Every root pointer is invalid, so lookups
       return status 1 until you write the root pointers again.
   * - APB
     - Local registers work throughout. Core accesses behave as described
       below.

A request in the first cycle in which ``req{p}_ready`` is 1 again is accepted
and walked normally.

Operations during a core reset
------------------------------

The APB side sees the core's reset through a two-stage synchroniser on
``pclk``. It sees the core in reset from the second or third rising edge of
``pclk`` after the core logic enters reset until the second or third after it
leaves.

* A core access that starts while the APB side sees the core in reset fails in
  its first access cycle. Nothing is sent to the core.
* A core access that has not been answered when the core enters reset, or
  that reaches the core while it is in reset, ends with ``pslverr`` and
  ``prdata`` = 0, unless its request reaches the core only after the core has
  left reset. It then completes normally, and a write takes effect after the
  reset, so a root pointer written that way is valid. An aborted table or root write may or may not have been
  written. If it was, the whole entry was written, never part of it.
* A core access that starts within four ``pclk`` cycles after ``rst_n`` rises
  either fails without effect or completes normally. Retry it if it fails.
  Later accesses complete normally.

A core reset shorter than a ``pclk`` cycle can pass without the APB side
seeing it. A core access pending at that reset still ends with ``pslverr``,
and later accesses complete normally.

APB reset
---------

``presetn`` passes a two-stage synchroniser on ``pclk``, so the APB side enters
reset at the second or third rising edge of ``pclk`` after ``presetn`` falls.
Hold ``presetn`` low for at least two ``pclk`` cycles. After a pulse that the
synchroniser sees at one edge only, and whose first stage resolves a cycle
late, a read that starts in the first cycle after the pulse can complete at
once with the data of the read that the reset abandoned. While the APB side is
in reset, ``pready`` is 0, so no access completes.

Until the reset takes effect the APB side keeps working. If the master drops
``psel`` when ``presetn`` falls, an access that is answered just before or
after the fall drives ``pready`` and ``pslverr`` from its answer until the
reset takes effect. ``pready`` can then be 1 at up to the first three rising
edges of ``pclk`` after the fall, or two when the synchroniser's first stage
resolves at once, while ``psel`` is already 0. ``prdata`` shows the read's
data, or 0 where ``pwrite`` was already 1 when the answer arrived. As APB3
requires, the master samples these outputs only in the access phase, so it
ignores them. While the APB side is in reset no access completes, for a
``presetn`` pulse of any width, because the same synchroniser output resets
the APB logic and holds ``pready`` at 0.

* Lookups, the error counters and the root pointers are not affected.
* An access in progress is abandoned. A table or root write is either written
  whole or not at all. A read has no effect, except that an ECC error that the
  read found may be counted.
* No table entry or root pointer changes because of the reset.

An access that starts before the APB side has left reset, up to the third
rising edge of ``pclk`` after ``presetn`` rises, is held with wait states until
it has. A core access then waits until the clock crossing has been quiet for
four ``pclk`` cycles. It then completes normally, or fails with ``pslverr``
while the APB side sees the core in reset.
