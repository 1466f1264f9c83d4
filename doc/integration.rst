===============================
Bighornet-ARU integration notes
===============================

1 Block
=======

Bighornet-ARU is delivered as one hardened block, ``aru_top``, which contains
eight placements of the hardened tile ``aru_tile`` and 16 table SRAMs. Its
outline is estimated in the Bighornet-ARU specification (section 12.1). The
block routes signals on M1 to M7 and uses M8 and M9 for power only, so no chip
signal can be routed over it. Its power comes from a bump array over the whole
outline, with VDD and VSS alternating (Bighornet-ARU specification, section
12.4).

The ports, fields, registers and cycle rules are defined in the Bighornet-ARU
interface specification. These notes give what the surrounding chip and its
software must do with them.

2 Clocks and resets
===================

The block takes three clocks, each with its own reset, as listed below. The
periods are given in the Bighornet-ARU specification (section 7).

==========  ============  ==========  ==================================================
Clock       Reset         Pin edge    Logic served
==========  ============  ==========  ==================================================
core_clk    core_rst_n    north       lanes, tiles, tables, merge, counters, MBIST
fab_clk     fab_rst_n     east        AHB-Lite slave
tap_tck     tap_trst_n    east        test access port
==========  ============  ==========  ==================================================

The three clocks are asynchronous to each other, and the block makes no
assumption about their phase. Their ratio bounds the length of a core reset,
which must last at least 16 ``core_clk`` cycles and no less than three
``fab_clk`` cycles (interface specification, section 9.1). All crossings
between them are inside the block.

Each reset is active low and synchronous to its own clock. The block has no
reset synchronizer, so the chip must drive each reset port from a register
clocked by the same clock, for assertion and release alike. Each reset must be
held for at least its minimum length (interface specification, sections 9.1 to
9.3). The resets may come in any order (interface specification, section 9.4).
After a core reset the block keeps its table contents, but lanes accept headers
only after software has written ``table_ready`` again (section 5 below).

The clock insertion from each clock port to any flop or SRAM of the block stays
within the specification's limit, and its budget (Bighornet-ARU specification,
section 11) is the latency against which the chip balances the registers that
talk to the block. The port budgets of section 3 count from the mean clock
arrival at the block's port registers.

3 Pins and port budgets
=======================

Every input is registered at its port and every output comes from a register,
so no path crosses the block combinationally. The pin edges and the external
budgets are listed below. An input budget is the delay that the chip may use
before the port, counted from the clock edge, and an output budget is the
delay that it may use after the port, before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 38 10 12 40

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``hdr_valid``, ``hdr_data``
     - west
     - core_clk
     - input 375 ps
   * - ``hdr_ready``
     - west
     - core_clk
     - output 415 ps
   * - ``dec_valid``, ``dec_data``
     - west
     - core_clk
     - output 415 ps
   * - ``dep_valid``, ``dep_port``, ``dep_depth``, ``hint_valid``,
       ``hint_port``, ``hint_level``
     - south
     - core_clk
     - input 335 ps
   * - ``core_clk``, ``core_rst_n``
     - north, middle
     - core_clk
     - reset input 375 ps
   * - ``ahb_*`` inputs and outputs
     - east
     - fab_clk
     - 1.25 ns each way
   * - ``fab_clk``, ``fab_rst_n``
     - east
     - fab_clk
     - reset input 1.25 ns
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_trst_n``, ``tap_tdo``
     - east
     - tap_tck
     - 5 ns each way
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - each chain's clock, shift mode
     - 2.5 ns each way

The specification sets the budgets of the header, decision, depth, hint and
AHB-Lite ports. The others are the project's. The resets take the budget of
the other inputs of their edge (the header budget for ``core_rst_n``). The TAP
and scan budgets are a quarter of their periods, 20 ns and 10 ns. Because
``tap_tdo`` changes on the falling edge of ``tap_tck``, the block has half a
period for it.

4 Headers, decisions and load reports
=====================================

A header is accepted in a cycle in which ``hdr_valid`` and ``hdr_ready`` of
its lane are both high. ``hdr_ready`` comes from a register and can drop for
single cycles at any time, because each table write and read takes one cycle
of each lane concerned (interface specification, section 3.2).

The consumer of decisions has no ready signal and no way to slow the block. It
must take a decision in every cycle in which ``dec_valid`` of a lane is high,
up to 16 in one cycle. Each lane returns its decisions in the order of its
headers, with the header's tag (interface specification, section 4.5). A
decision with ``no_route`` set names no usable port, and the consumer must not
forward the packet on port 0.

A core reset clears the lane pipelines. Headers accepted before it get no
decision, and the sender must treat them as lost.

The depth and hint channels are sampled in each cycle without a handshake
(interface specification, section 5). The switch must include a routed
decision in the depth that it reports 15 cycles after the decision leaves the
port (cycle c+22 for a header accepted in cycle c, interface specification,
section 6.1). One cycle earlier or later, a port is counted twice or missed in
a gather. The delay is set by ``RETIRE_DELAY`` of the RTL package, and a
switch whose delay from decision to depth report differs needs that constant
changed and the block rebuilt.

5 Bring-up by software
======================

After the resets the tables hold whatever the SRAMs came up with, and the
lanes refuse headers. Software brings the block up in the order below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Access
     - Purpose
   * - 1
     - read ``STATUS`` until ``core_reset`` is 0
     - the core runs as the fabric side sees it, so core registers answer
   * - 2
     - run MBIST through the TAP, if wanted (section 6)
     - MBIST leaves all entries at zero and ``table_ready`` at 0, so it comes
       before the table load
   * - 3
     - write ``WEIGHTS``
     - weights, hint weight and non-minimal offset
   * - 4
     - for each entry e from 0 to 255, write ``TABLE_LO[e]`` and then
       ``TABLE_HI[e]``
     - loads entry e into all 16 copies
   * - 5
     - write ``TABLE_COPY``, then read ``TABLE_LO[e]`` and ``TABLE_HI[e]``,
       if wanted
     - checks one copy
   * - 6
     - write ``CONTROL`` with ``table_ready`` = 1
     - the lanes accept headers

A ``TABLE_LO`` write answers at once and a ``TABLE_HI`` write ends within 12
wait states (interface specification, section 8.1), so a full table load takes
at most 256 x (1 + 1 + 12) = 3,584 ``fab_clk`` cycles, about 9 us at 400 MHz.

The staging register of ``TABLE_LO`` is common to all entries. Software must
write the two words of one entry with no other table write between them, for
example by holding off an interrupt handler that also writes the table. An
entry can be rewritten while traffic runs. Headers accepted before the write
read the old entry and those after it the new one.

A header that is in a lane while ``WEIGHTS`` changes can be costed partly with
the old values, so the weights are best written while ``table_ready`` is 0.

After a core reset steps 1, 3 and 6 are repeated, since the tables are kept.
After an MBIST run the whole sequence from step 3 is repeated.

The decision counters are read by writing ``SNAPSHOT`` and then reading
``DECISIONS``, ``NONMINIMAL`` and ``NOROUTE``. A counter of a busy lane wraps
after 2^32 / 1.2 GHz = 3.6 s, so software must take snapshots more often than
that to tell the differences apart. An access that ends with ERROR has no
effect, except one that a core reset overlaps (interface specification,
sections 8.1 and 11).

6 MBIST through the TAP
=======================

MBIST is run from the TAP as listed below. The instruction codes and the
status fields are given in the interface specification (section 10).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - TAP operation
     - Purpose
   * - 1
     - after the core reset, hold ``tap_trst_n`` low for two ``tap_tck``
       cycles, or TMS high for five
     - the core takes a request only once it has seen the TAP in
       Test-Logic-Reset with the request low since its last reset
   * - 2
     - load ``MBIST_CTRL``, then shift and update 1
     - the run starts within 12 ``core_clk`` cycles of the update
   * - 3
     - load ``MBIST_STATUS`` and shift it out until ``done`` reads 1
     - a run lasts about 107 ``tap_tck`` cycles at 50 MHz (Bighornet-ARU
       specification, section 6)
   * - 4
     - read ``pass`` and ``fail_mask`` from the same status
     - ``fail_mask`` has one bit for each SRAM
   * - 5
     - load ``MBIST_CTRL``, then shift and update 0
     - clears ``done``
   * - 6
     - reload the tables and set ``table_ready`` (section 5)
     - the run left all entries at zero

Step 1 is needed once after each core reset, and later runs start from the
load of step 2. The update of step 2 must leave Update-DR for Run-Test/Idle
(TMS low), since an update left towards Select-DR does not set the request.

A core reset during a run aborts it. The status then reads ``aborted`` = 1 and
``busy`` = 0 while the request stays high, and a new run needs steps 1 and 2
again. Lowering and raising the request alone does not start it. A test
reset clears the request, and a run that has started then goes on to its end
without showing ``done``. While MBIST runs, AHB table accesses and
``CONTROL`` writes end with ERROR, and ``hdr_ready`` stays low on all lanes.

The TAP is not on a scan chain and runs while the core runs.

7 Scan
======

The block has 40 scan chains with ports ``scan_in[39:0]`` and
``scan_out[39:0]``. Chains 0 to 31 lie in the tiles (tile t owns chains 4t to
4t + 3), chains 32 to 38 in the core domain of the top and chain 39 in its
fabric domain. Every flop outside the TAP is on a chain. In the RTL the scan
outputs are driven low, and the chains exist only in the netlist, where the
layout stitches them.

In mode ``shift``, ``scan_en`` is 1 and all three clocks run at 100 MHz. Each
chain shifts on the clock of its domain, so the three clocks need no phase
relation. Each clock gate passes its clock while ``scan_en`` is 1. The chain
length is limited as the Bighornet-ARU specification gives (section 9), and the
exact lengths come with the netlist at hand-off.

``scan_en`` must be 0 in functional operation. A capture cycle with
``scan_en`` at 0 is timed by the functional mode as long as no clock runs
faster than in that mode.

8 Hand-off views
================

The Makefile builds the views below from a clean checkout (``make
handoff``), and the Bighornet-ARU hand-off note (section 4) lists their files
and the manifest. The SRAM views are those of the kit (``fakeram_256x64`` under ``$FLOW_HOME/platforms/asap7``),
which the project refers to and does not copy.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - Levels
     - Contents
   * - GDS
     - ``aru_top``, ``aru_tile``
     - layout, the top with its tiles merged
   * - LEF
     - ``aru_top``, ``aru_tile``
     - abstract with pins on their edges, obstructions on M1 to M7 (M1 to M6
       for the tile) and the power pins
   * - Liberty
     - ``aru_top``, ``aru_tile``
     - timing views at SS, TT and FF, from the functional constraints
   * - Netlist
     - ``aru_top``, ``aru_tile``
     - Verilog after routing, with the scan chains stitched, without and
       with the physical cells
   * - SPEF
     - ``aru_top``, ``aru_tile``
     - extracted parasitics, one file for every corner, since the kit has
       one set of extraction rules
   * - SDC
     - ``aru_top``, ``aru_tile``
     - constraints of modes ``func`` and ``shift`` at each corner, with the
       port budgets of section 3

The SRAM has a typical timing view only. The SRAM arcs in the timing views of
the block are derated from it (Bighornet-ARU specification, section 3), and
those arcs and the SRAM power are estimates. The README gives the sign-off
state of each level and the final figures.
