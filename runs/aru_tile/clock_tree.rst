===================================
aru_tile clock tree and scan enable
===================================

1 Runs
======

Three runs of the tile's clock tree stage decided its settings. Each started
from the placement with stitched scan chains and repaired setup and hold on
the built tree, with the constraints read again, at SS and FF.

2 Enable paths to the clock gates
=================================

The first tree met its budget (172 to 179 ps, 7 ps of skew as built), but
repair on the tree left setup at -13.8 ps. Every failing path ran from the
``scan_en`` pin to the test enable of a clock gate::

  541.6  725.1 ^ input external delay
                845.6 ^ u_inflight.g_group[2].u_gate.u_icg/SE (ICGx8DC_ASAP7_75t_L)
  105.6  938.9   clock network delay (propagated)
  -82.1  831.8   library setup time
                 -13.8   slack (VIOLATED)

A gate takes its clock about 80 ps ahead of its registers, and repair had
sized the gates into the DC variants, whose enable setup at SS is 78 to
85 ps against 40 to 45 ps for the plain sizes. The enable also reached the
gates through the same seven levels of repeaters as its 2,167 flops. A
second run gave the gates a branch of the enable of their own from the port
buffer, which repair rebuilt into a chain of inverters again (-28.3 ps).
The third run bars the DC gates from the tile's layout, which closed the
enable paths.

The tree builder also left the 32 slot gates of the load copy, six
registers each, without a buffer of their own. Sign-off wants a built tree
at every register, so each such gate now gets one buffer before the tree is
built, and the builder balances the rest against it.

3 Hold after legalization
=========================

The joint repair left ten scan paths at +3.3 ps of hold at FF, inside the
10 ps margin. All were shift paths between slot registers of the load copy
on different gated branches. A pass of hold repair alone, after
legalization, takes them to the margin.

4 Results
=========

The figures of the three runs are given below, at SS for setup and FF for
hold, on placement estimates.

=====  ==============================  ========  ===========  ==========
Run    Change                          WNS (ps)  TNS (ps)     Hold (ps)
=====  ==============================  ========  ===========  ==========
1      tree as planned                 -13.8     -269.0       +3.3
2      enable branch for the gates     -28.3     -444.5       +3.4
3      no DC gates, hold pass after    +10.4     0.0          +10.0
       legalization
=====  ==============================  ========  ===========  ==========

In run 3 the insertion at SS, derates included, is 139 to 186 ps from the
``core_clk`` pin against the tile's 220 ps, with 17.5 ps of skew as built.
The enable branch of run 2 was kept. No run measured the DC bar without it.
