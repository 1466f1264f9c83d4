=======================
aru_top MBIST copies
=======================

1 Cause
=======

The global route of the release top (commit bc1564c) missed setup by less
than 0.05 ps, on the MBIST controls to the SRAMs of lanes 0 and 1::

  Startpoint: u_control.u_mbist.active_q$_SDFFE_PP0P_
  Endpoint: g_lane[0].u_table_ram.u_ram
    1140.2 v g_lane[0].u_table_ram.u_ram/wd_in[45] (fakeram_256x64)
                               0.0   slack (VIOLATED)

One register drove the 64 write-data pins of all 16 SRAMs through a single
select at the control unit. Hold repair had put delay buffers on the
branches to the near SRAMs for their 50 ps of hold, and sixteen buffers, seven
of them for hold, lay on the path to lane 0, so the repair after the global
route could not meet setup on the same nets.

2 Change
========

Commit ebeb998 gives each tile's SRAM pair a copy of the MBIST registers
(``aru_mbist_copy``: flag, enables, address and data bit behind a clock
gate) and moves the select between MBIST and table write data behind it.
The controller compares each read one cycle later, and a run is one core
cycle longer. Synthesis keeps all eight copies, 96 flops and 8 clock gates.

Placed freely, the copies of tiles 2, 3, 6 and 7 stood 50 to 160 um from
their SRAMs, beside the control unit, held by the address selects of their
lanes, and the copy of tile 0 stood in the pin-access band. Commit 5a582a8
gives each copy a guide region over the gap between its two SRAMs. A trial
that also guided the header port registers west of the SRAM bands was
dropped, since it moved the misses to the decision ports and the broadcast
(-50.2 ps, -637.0 ps total).

3 Results
=========

The runs are compared below, on the router's estimates at the global route
(setup at SS, hold at FF) and on extracted wires at the final stage. Edges
are those over the adjusted capacity after repair.

==========================  =========  =========  ========  =========  ===========
Figure                      bc1564c    ebeb998    5a582a8   Trial      Unit
==========================  =========  =========  ========  =========  ===========
Synthesized cells           27,056     27,618     27,618    27,618
Synthesized worst setup     -283.4     -55.6      -55.6     -55.6      ps
Global route cells          50,692     51,830     52,550    53,906
Global route setup WNS      -0.0       -51.6      -14.8     -50.2      ps
Global route setup TNS      -0.0       -194.9     -24.2     -637.0     ps
Global route hold           +10.0      +9.9       +10.0     +9.7       ps
Edges over capacity         1,994      5,643      3,826     6,076
Final setup WNS             +30.4                 +40.6                ps
Final hold                  +4.5                  +8.0                 ps
Router violations           0                     0
==========================  =========  =========  ========  =========  ===========

With the guides, no MBIST path is among the worst at the global route. On
the saved routes the copies reach their SRAMs with +55.8 ps or more and the
controller reaches the copies with +62.2 ps or more. The remaining misses
are the header valid of lanes 15 and 13 into their header clock gates::

  Startpoint: hdr_valid[15] (input port clocked by core_clk)
  Endpoint: g_lane[15].u_front_end.u_header.u_clock_gate.u_icg
    1043.6 v g_lane[15].u_front_end.u_header.u_clock_gate.u_icg/ENA (ICGx6p67DC_ASAP7_75t_SL)
                             -14.8   slack (VIOLATED)

Each lane's address select now stands beside its SRAMs, next to the copy,
and it drew the header registers of lanes 13 to 15 up to 230 um east of
their pins, where the release had kept them within 70 um. The gate of
lane 15 was sized to a DC gate with 81 ps of setup.

4 Checks
========

On the routed top of 5a582a8 the MBIST and TAP simulation passed from an
unknown start and three random ones, and failed the stuck SRAM bit as it
must. The four-state run, the scan shift of all 40 chains and the
equivalence of the synthesized and final netlists with the RTL passed.
Sign-off itself was not run on this layout.

5 Taken out
===========

The copies did not close the global route's setup: its worst slack fell
from -0.0 ps to -14.8 ps, on header paths that the copies' address selects
drew away from their pins. They also added a control mutant that the bench
cannot catch (mutant 94 of the top, the reset term of the new compare
registers), since no run has a failing SRAM. The three commits of the copies,
their guides and their specification were therefore reverted, and the
release keeps the single MBIST register of bc1564c. The pending row of the
global route stays, with its cause.
