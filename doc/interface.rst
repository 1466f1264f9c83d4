=====================================
Bighornet-ARU interface specification
=====================================

1 Overview
==========

Bighornet-ARU takes one 32-bit routing header per lane per cycle, reads the
destination group's entry from the lane's own copy of the routing table, and
returns one decision per header: an output port, a path class and a virtual
channel. The block has 16 lanes (``LANES_PER_TILE`` = 2 in eight tiles) and
makes 16 decisions a cycle. This document gives everything that is visible at
the ports and in the registers, cycle by cycle, so that a testbench and a
reference model can be written from it alone.

Cycle numbers count rising edges of ``core_clk``. An input is sampled at the
rising edge that ends the cycle in which it is present, and a registered output
changes just after a rising edge. "Cycle c" is the interval between two edges.

2 Ports
=======

The ports of ``aru_top`` are listed below. Widths are for 16 lanes. Every input
is registered at its port and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, synchronous
   * - ``hdr_valid``
     - in
     - 16
     - core_clk
     - header valid, one bit a lane
   * - ``hdr_data``
     - in
     - 512
     - core_clk
     - header of lane n in bits 32n+31 to 32n
   * - ``hdr_ready``
     - out
     - 16
     - core_clk
     - lane n accepts a header in this cycle
   * - ``dec_valid``
     - out
     - 16
     - core_clk
     - decision valid, one bit a lane
   * - ``dec_data``
     - out
     - 256
     - core_clk
     - decision of lane n in bits 16n+15 to 16n
   * - ``dep_valid``
     - in
     - 8
     - core_clk
     - depth channel valid
   * - ``dep_port``
     - in
     - 48
     - core_clk
     - port of depth channel c in bits 6c+5 to 6c
   * - ``dep_depth``
     - in
     - 64
     - core_clk
     - queue depth of channel c in bits 8c+7 to 8c
   * - ``hint_valid``
     - in
     - 2
     - core_clk
     - hint channel valid
   * - ``hint_port``
     - in
     - 12
     - core_clk
     - port of hint channel h in bits 6h+5 to 6h
   * - ``hint_level``
     - in
     - 4
     - core_clk
     - congestion level of channel h in bits 2h+1 to 2h
   * - ``fab_clk``
     - in
     - 1
     - 
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - fabric reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - fab_clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - fab_clk
     - AHB-Lite slave outputs
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``
     - in
     - 1 each
     - tap_tck
     - IEEE 1149.1 test access port; ``tap_trst_n`` is synchronous to ``tap_tck``
   * - ``tap_tdo``
     - out
     - 1
     - tap_tck
     - test data out, changes on the falling edge of ``tap_tck``
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - 
     - scan chains: 0 to 31 in the tiles (tile t owns 4t to 4t+3),
       32 to 38 in the top's core domain, 39 in its fabric domain

``scan_out`` is driven low in the RTL; the chains are stitched in the layout.
``scan_en`` must be low in functional operation.

3 Header lanes
==============

3.1 Header format
-----------------

The header fields are given below. Bits 23 to 17 are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``group``
     - destination group, the table address
   * - 8
     - ``detour``
     - the packet has already taken a non-minimal route
   * - 10:9
     - ``vc``
     - virtual channel on which the packet arrived
   * - 16:11
     - ``tag``
     - returned unchanged with the decision
   * - 31:24
     - ``flow``
     - flow identifier, used for the slot hash

3.2 Handshake
-------------

A header is accepted at the end of cycle c when ``hdr_valid[n]`` and
``hdr_ready[n]`` are both high in cycle c. ``hdr_data`` is ignored in other
cycles. An accepted header always produces exactly one decision on the same
lane, seven cycles later: ``dec_valid[n]`` is high in cycle c+7. Decisions
leave in the order that their headers arrived, and a lane never stalls after
acceptance.

``hdr_ready[n]`` is a register. It is low in each of these cases:

* from the cycle after ``core_rst_n`` is first sampled low until at least
  cycle r+4 of section 9.1;
* while the ``table_ready`` bit of ``CONTROL`` is 0;
* from the cycle before an MBIST run takes the tables to the end of the run;
* in the cycle before each table write (all lanes) and before each table read
  (the lane whose copy is read), so that no lookup meets the access.

The consumer of decisions has no ready signal. It must take a decision in
every cycle in which ``dec_valid[n]`` is high. While ``dec_valid[n]`` is low,
``dec_data`` of lane n holds the lane's last decision (its value is undefined
until the lane's first decision after power-up, and again after a core
reset until the lane's next decision). A core reset drops every header in
flight without a decision. Because the reset passes three register stages,
``dec_valid`` may still be high in the first three cycles after
``core_rst_n`` is first sampled low; it is low from the fourth.

A write of ``WEIGHTS`` reaches the tiles within four core cycles after the
core takes it, so a header in flight at that time may be decided with either
value. Software changes ``WEIGHTS`` while ``table_ready`` is 0, or accepts that
mix.

4 Routing decision
==================

4.1 Table entry
---------------

Each lane has its own copy of the 256-entry table. An entry is 64 bits: slot
s (0 to 7) is bits 8s+7 to 8s, with bit 7 of the slot the valid bit, bit 6
spare (ignored) and bits 5 to 0 the port. Slots 0 to 3 are the minimal
candidates and slots 4 to 7 the non-minimal ones.

4.2 Candidate pick
------------------

A 4-bit hash is formed from the header:
``hash = flow[3:0] ^ flow[7:4] ^ group[3:0] ^ group[7:4]``.
The minimal class starts its search at slot ``hash[1:0]`` and the non-minimal
class at slot ``4 + hash[3:2]``. Within each class of four slots, in circular
order from the start slot:

* candidate A is the first valid slot at or after the start;
* candidate B is the first valid slot after A, other than A.

A class with one valid slot has candidate A alone. A class with no valid slot
has no candidate. The pick therefore never leaves out a valid slot when only
one is valid.

4.3 Load of a candidate
-----------------------

The cost of port p, as seen by the lane's tile, is::

    cost(p) = depth(p) + inflight(p) + hint(p) * hint_weight

with ``depth`` (7 bits), ``hint`` (2 bits) and ``inflight`` (9 bits) taken from
the tile's own copy as section 6 defines, and ``hint_weight`` from the
``WEIGHTS`` register (0 to 7).

The weighted value of a candidate of class K (minimal or non-minimal) is::

    value = W_K * cost(p)                  (minimal)
    value = W_K * cost(p) + offset          (non-minimal)

where ``W_min = WEIGHTS.wmin + 1`` and ``W_nonmin = WEIGHTS.wnonmin + 1`` (1 to
8) and ``offset`` is ``WEIGHTS.offset`` (0 to 255). A weight is never 0, so
within a class the weighted order always follows the cost.

4.4 Choice
----------

Within a class the best candidate has the lower value. On equal values the
candidate in the lower slot number wins. A detour header is one with
``detour`` = 1, and from release 1.2 on also one with ``vc`` = 3, because a
non-minimal hop would leave such a packet on the channel on which it arrived,
which the fabric's virtual-channel order forbids. In release 1.1 and earlier
a header on vc 3 is chosen like one on vc 0 to 2. The decision is then:

1. a detour header takes the best minimal candidate, or gets a no-route
   decision if the minimal class has none;
2. otherwise, with candidates in both classes, the minimal one is taken when
   ``value_min <= value_nonmin``, else the non-minimal one;
3. otherwise the class that has a candidate is taken;
4. an entry with no valid slot gives a no-route decision.

The cases in which the two rules differ, and those next to them that do not,
are listed below. "Non-minimal wins" means candidates in both classes with
``value_min > value_nonmin``.

.. list-table::
   :header-rows: 1

   * - Header
     - Candidates
     - Release 1.1 and earlier
     - Release 1.2 and later
   * - ``detour`` = 0, vc 0 to 2
     - non-minimal wins, or non-minimal alone
     - non-minimal, vc + 1
     - non-minimal, vc + 1
   * - ``detour`` = 0, vc 3
     - non-minimal wins
     - non-minimal, vc 3
     - best minimal, vc 3
   * - ``detour`` = 0, vc 3
     - non-minimal alone
     - non-minimal, vc 3
     - no-route, vc 3
   * - ``detour`` = 1, any vc
     - non-minimal wins
     - best minimal, vc unchanged
     - best minimal, vc unchanged
   * - ``detour`` = 1, any vc
     - non-minimal alone
     - no-route, vc unchanged
     - no-route, vc unchanged

4.5 Decision format
-------------------

The decision fields are given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``port``
     - output port (0 for no-route)
   * - 6
     - ``class``
     - 0 minimal, 1 non-minimal (0 for no-route)
   * - 8:7
     - ``vc``
     - output virtual channel: the header's ``vc`` for a minimal or no-route
       decision, ``vc + 1`` for a non-minimal one. From release 1.2 on, a
       non-minimal decision always has a header on vc 0 to 2. In release 1.1
       and earlier a header on vc 3 can take a non-minimal hop, and its ``vc``
       is then held at 3.
   * - 9
     - ``no_route``
     - 1 when the entry offered no usable candidate
   * - 15:10
     - ``tag``
     - the header's tag

A no-route decision is returned at the port and counted in the lane's
counters, but it is never counted as in flight on any port.

5 Load inputs
=============

Eight depth channels and two hint channels are sampled every cycle. A depth
value of 127 or more is held at 127. Where several depth channels name one
port in one cycle, the highest-numbered channel wins, and likewise for the hint
channels. A depth channel and a hint channel naming the same port in one cycle
both take effect.

The top keeps each port's depth and hint. A value sampled in cycle u is in the
top's state from cycle u+2, and it reaches the tiles' copies at the end of
cycle u+2, so a header whose gather runs in cycle u+3 or later sees it (see
6.2 for the gather cycle). A report that repeats the current value changes
nothing. Depth and hint inputs are ignored while the core is in reset, up to
and including cycle r+2 of section 9.1, and taken from cycle r+3 on.

6 In-flight accounting
======================

6.1 Rule
--------

A routed decision (``no_route`` = 0) is in flight on its port for a fixed time
after it is made, because the switch reports its effect on the queue depth
only ``RETIRE_DELAY`` = 16 cycles later. Each tile keeps a 9-bit count for each
of the 64 ports. Counts add and subtract only; a depth update never clears a
count, and a count never saturates.

Let x be the cycle in which a decision is made (its tile's T4 stage, which is
cycle c+5 for a header accepted in cycle c). Then the count of its port
changes at these edges:

.. list-table::
   :header-rows: 1

   * - Tile
     - Added at the end of
     - Subtracted at the end of
   * - the deciding tile
     - x+1
     - x+3+16
   * - every other tile
     - x+3
     - x+3+16

The count that a gather reads in cycle g is the value after the edge that ends
cycle g-1.

The count of a decision made in cycle x covers the gathers up to cycle x+19,
and a depth report sampled in cycle u reaches the gathers from cycle u+3 (5).
The switch must therefore include a routed decision in the depth that it
reports 15 cycles after the decision leaves the port (cycle c+22 for a header
accepted in cycle c). One cycle earlier or later, a gather counts the
decision twice or misses it.

6.2 Own decisions of the last cycles
------------------------------------

The gather of a header accepted in cycle c runs in cycle g = c+3 and its choice
is made in cycle g+2. The choice must count every own-tile decision made up to
cycle g+1, which the gathered counts lack for cycles g-1, g and g+1. The tile
adds them to the cost: for each candidate port p, ``cost(p)`` in 4.3 includes
the number of routed decisions of the same tile (both lanes) made in cycles
g-1, g and g+1 that name p. Decisions of other tiles are seen only through the
counts, so a decision reaches the other tiles' choices four cycles after it is
made (first seen by a gather in cycle x+4).

Two lanes of one tile choose in the same cycle without seeing each other's
choice of that cycle.

7 Load broadcast
================

The top registers an 896-bit broadcast each cycle, which every tile receives.
The fields are given below. Port state p holds the top's current depth and
hint of port p. Its update bit is 1 in the cycle after a report changed that
port's depth or hint.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 10p+9 to 10p
     - port state p (p = 0 to 63)
     - {update, hint[1:0], depth[6:0]}
   * - 640+8n+7 to 640+8n
     - new slot n (n = 0 to 15)
     - {valid, class, port[5:0]} of lane n's decision; a decision made in
       cycle x is in the broadcast registered at the end of x+1
   * - 768+8n+7 to 768+8n
     - retire slot n
     - new slot n as it was 16 cycles earlier

The valid bit of a new slot is 0 for a no-route decision. A tile loads a port
state only when its update bit is 1, adds the new slots of the other tiles'
lanes, skips its own two, and subtracts every valid retire slot.

8 Registers
===========

8.1 Access rules
----------------

The AHB-Lite slave takes 32-bit accesses (``ahb_hsize`` = 2) at word
addresses. Any other size, an unmapped address, or a write to a read-only
register ends with a two-cycle ERROR response and has no effect. IDLE and BUSY
transfers get a zero-wait OKAY.

Registers marked "fab" are in the fabric domain and answer with no wait state.
Registers marked "core" are in the core domain. An access to one crosses to
the core by a four-phase handshake and ends with wait states, at most 12
``fab_clk`` cycles long. A core access ends with ERROR, and has no effect, when
the core is in reset as the fabric side sees it (``STATUS.core_reset``). The
fabric side judges the flag when it passes the access to the core, no earlier
than the third ``fab_clk`` cycle after a fabric reset, so an access in the
first two cycles after a fabric reset alone can end OKAY while ``STATUS``
still reads 1.

A core reset that begins before the core has acknowledged an access ends that
access with ERROR, whether or not it took effect. One that begins after the
acknowledge, in the last cycles of the data phase, can let the access end
OKAY: it then took effect before the reset (a read returns the value from
before the reset), and the reset clears its effect like that of any other
core access. An access never ends OKAY without having taken effect.

8.2 Register map
----------------

The register map is given below. Reset values apply after ``fab_rst_n`` (fab)
or ``core_rst_n`` (core).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - fab
     - RO
     - 0x41520102
     - block identification
   * - 0x0004
     - ``STATUS``
     - fab
     - RO
     - 0x1
     - bit 0 ``core_reset``: the core is in reset as the fabric side sees it
   * - 0x0010
     - ``CONTROL``
     - core
     - RW
     - 0x0
     - bit 0 ``table_ready``: lanes may accept headers
   * - 0x0014
     - ``CORE_STATUS``
     - core
     - RO
     - 0x0
     - bit 0 ``table_ready``, bit 1 ``mbist_active``
   * - 0x0018
     - ``WEIGHTS``
     - core
     - RW
     - 0x0
     - bits 2:0 ``wmin``, 6:4 ``wnonmin``, 10:8 ``hint_weight``, 23:16 ``offset``
   * - 0x001C
     - ``TABLE_COPY``
     - core
     - RW
     - 0x0
     - bits 3:0, the lane whose copy a table read reads
   * - 0x0020
     - ``SNAPSHOT``
     - core
     - WO
     - 
     - a write copies every counter into its snapshot; reads give 0
   * - 0x0100 + 4n
     - ``DECISIONS[n]``
     - core
     - RO
     - 0x0
     - snapshot of lane n's decision count
   * - 0x0140 + 4n
     - ``NONMINIMAL[n]``
     - core
     - RO
     - 0x0
     - snapshot of lane n's non-minimal decision count
   * - 0x0180 + 4n
     - ``NOROUTE[n]``
     - core
     - RO
     - 0x0
     - snapshot of lane n's no-route decision count
   * - 0x0800 + 8e
     - ``TABLE_LO[e]``
     - fab, core
     - RW
     - 
     - write: stage bits 31:0 of entry e (fab); read: read entry e (core)
   * - 0x0804 + 8e
     - ``TABLE_HI[e]``
     - core, fab
     - RW
     - 
     - write: write entry e to all 16 copies (core); read: bits 63:32 of
       the last table read (fab), undefined before the first

Unused bits read 0 and are ignored on write. The counters are 32 bits, count
at the decision port, and wrap. A decision is counted in ``DECISIONS``, and
also in ``NONMINIMAL`` or ``NOROUTE`` when it is of that kind.

8.3 Table access
----------------

A table write is a write of ``TABLE_LO[e]`` and then of ``TABLE_HI[e]``. The
second write carries the staged low word with it, and every copy's entry e
holds {high word, low word} from the cycle after it is written. The staging
register holds the last low word written, whatever its address, and a fabric
reset leaves it as it was.

A table read is a read of ``TABLE_LO[e]``, which returns bits 31:0 of entry e
of copy ``TABLE_COPY`` and keeps bits 63:32 for a following read of any
``TABLE_HI`` address.

Lookups and table accesses never meet on one copy. The core makes the access
two cycles after it takes the request, and lowers ``hdr_ready`` of the lanes
concerned in the cycle between, so a header accepted before the access reads
the old entry and one accepted after it reads the new one.

Table writes and reads during an MBIST run end with ERROR and have no effect.
So do writes of ``CONTROL``. The fabric-side halves (a ``TABLE_LO`` write to
the staging register and a ``TABLE_HI`` read) touch no SRAM and end OKAY.

9 Resets and modes
==================

9.1 Core reset
--------------

``core_rst_n`` passes through three register stages (two in the top, one at
each tile's pin) and every core register, in the top and in the tiles, leaves
reset on the third stage. If ``core_rst_n`` is first high in cycle r, the logic
runs from cycle r+3 and load reports are taken from cycle r+3 on.
``hdr_ready`` can rise at the earliest in cycle r+4, and only once
``table_ready`` is set, so the first header can be accepted in cycle r+4. After a core reset every table-ready bit, weight, counter, snapshot,
depth, hint and in-flight count is 0. The table contents are kept, but
``table_ready`` must be written again.

An open AHB access ends with ERROR (8.1). An MBIST run is aborted (10.2).

The minimum length of a core reset is 16 ``core_clk`` cycles and no less than
three ``fab_clk`` cycles, so that the fabric side sees the reset and ends a
waiting core access (8.1). A shorter reset can stall the bus with
``ahb_hreadyout`` low.

9.2 Fabric reset
----------------

``fab_rst_n`` resets the AHB slave. A transfer whose address phase falls in a
cycle in which ``fab_rst_n`` is low is ignored; one in the first cycle after
the reset ends is taken. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the
cycle after ``fab_rst_n`` is first sampled low until the reset ends. A fabric
reset in the middle of a core access drops the request. The core finishes an
operation that it had already taken, and takes no new one from held data.
The minimum length is 4 ``fab_clk`` cycles, which lets the core see the
request fall and lower its acknowledge.

9.3 Test reset
--------------

``tap_trst_n`` puts the TAP into Test-Logic-Reset, loads the IDCODE
instruction and clears the MBIST request. Its minimum length is 2
``tap_tck`` cycles. Holding TMS high for five cycles does the same from any
state. The request is cleared on the edge that enters Test-Logic-Reset.

The core sees the TAP in Test-Logic-Reset through a synchronizer. After a
core reset it takes an MBIST request only once it has seen a test reset, as
section 10.2 gives.

9.4 All resets together
-----------------------

The resets may be asserted and released in any order. Each domain behaves as
its own section says.

9.5 Modes
---------

In the functional mode ``scan_en`` is 0. In the scan shift mode ``scan_en`` is
1 and every clock runs at 100 MHz. Every register outside the TAP is on a scan
chain, and every clock gate passes the clock while ``scan_en`` is 1.

10 Test access port and MBIST
=============================

10.1 Instructions
-----------------

The instruction register is 4 bits and captures 0b0001. The instructions are
given below. Any other code selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x1A4B1001; bits 11:1 are 0 in place of a JEDEC
       manufacturer code, which the chip's maker sets
   * - 0x8
     - MBIST_CTRL
     - 1 bit, the MBIST request; captures the request, and Update-DR left
       for Run-Test/Idle sets it (an Update-DR left with TMS high leaves it
       unchanged)
   * - 0x9
     - MBIST_STATUS
     - 20 bits, read only: bit 0 ``busy``, bit 1 ``done``, bit 2 ``pass``,
       bit 3 ``aborted``, bits 19:4 ``fail_mask`` (bit 4+n for the SRAM of
       lane n)
   * - 0xF
     - BYPASS
     - 1 bit

``tap_tdo`` is 0 outside the Shift-IR and Shift-DR states, since the block
has no three-state outputs.

10.2 MBIST handshake
--------------------

MBIST runs March C- over every word of all 16 SRAMs together, with all-zero
and all-one data. A run is requested by setting the MBIST request to 1 and
ends when ``done`` reads 1. ``pass`` and ``fail_mask`` are valid while
``done`` is 1. The request is then set to 0, which clears ``done``, and a new
run needs the request to rise again.

A run starts at most 12 ``core_clk`` cycles after the ``tap_tck`` edge that
sets the request, once the core has seen a test reset since its last reset
(below). A table access in progress delays the start within that bound (11).
A run clears ``table_ready`` when it starts, and ``hdr_ready`` is low as
section 3.2 gives. The run leaves every entry of every copy at zero. An AHB
access to a table or to ``CONTROL`` during a run ends with ERROR.

A run that has started goes on to its end if the request falls, and ``done``
then stays 0. A request that falls and rises again during a run starts no
second run, and ``done`` reads 1 when the first one ends. A core reset during
a run aborts it.

Bit n of ``fail_mask`` is set during a run when the SRAM of lane n returns a
wrong word, and it holds until the next run starts or a core reset clears it.
A test reset leaves it unchanged. After a core reset, and before any run,
every bit of ``fail_mask`` reads 0.

After a core reset the core takes a request only once it has seen the TAP in
Test-Logic-Reset with the request low. A run after a core reset, including one
that aborted a run, therefore needs a test reset first and then the request
rising. ``tap_trst_n`` for its minimum length, five cycles of TMS high, or the
TAP resting in Test-Logic-Reset when the core reset ends will do. Lowering and
raising the request alone does not make the core take it. While a raised
request waits, the status reads ``aborted`` = 1 and ``busy`` = 0.

A test reset never starts a run. Through TMS it leaves Update-DR towards
Select-DR, which does not update the request, and from any power-up state of
the TAP no ``tap_tck`` sequence before the first test reset after a core
reset starts a run.

11 Where requests meet
======================

The outcome where two requests meet on one resource is given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write or read against lookups on the same copy
     - never in the same cycle: the access waits for its own cycle and
       ``hdr_ready`` is low in the cycle before it (8.3)
   * - two depth channels, or two hint channels, on one port in one cycle
     - the higher channel number wins (5)
   * - a report equal to the current value
     - no change, no update bit (5)
   * - AHB access to a core register while the core is in reset
     - ERROR, no effect (8.1)
   * - AHB access overlapped by a core reset
     - ERROR if the reset begins before the core's acknowledge, else OKAY
       after the access took effect; the reset clears what it changed (8.1,
       9.1)
   * - AHB table access or ``CONTROL`` write during MBIST
     - ERROR, no effect (8.3)
   * - MBIST request and AHB core access taken in the same core cycle
     - MBIST starts first; the AHB access then ends with ERROR if it touches
       a table or ``CONTROL``, and is done normally otherwise
   * - MBIST request while a table write or read is in progress
     - the access ends normally and the run starts after it, within the bound
       of 10.2
   * - two lanes of one tile choosing in one cycle
     - neither sees the other's choice of that cycle (6.2)
