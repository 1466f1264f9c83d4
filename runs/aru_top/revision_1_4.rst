==========================
aru_top release 1.4 layout
==========================

Release 1.4 lays out the top again from the RTL of commit 8c6f352, in which
a test reset never starts MBIST, with the top's register tree balanced to
the routed tile's own insertion. The tile, its layout and its views are
those of release 1.3. Die, core, pins, partitions, spares and targets are
unchanged.

1 MBIST started by a test reset
===============================

The TAP's controller state, instruction and request were reset only by
``tap_trst_n`` at a ``tap_tck`` edge. With ``tap_tck`` stopped at power-up
the controller could come up in a DR state with ``MBIST_CTRL`` selected and
bit 0 of its shift register set. The core, armed once it had seen the
request low after its own reset, then took the request that a test reset
through TMS raised in Update-DR, and March C- erased every table while the
lanes carried traffic.

The TAP now holds Test-Logic-Reset in a flop of its own, which reaches the
core through a two-stage synchronizer, and the core arms only on seeing that
reset with the request low. The request takes the shifted bit only when
Update-DR is left for Run-Test/Idle, and clears on the edge that enters
Test-Logic-Reset. The layout gains three flops and a few gates beside the
TAP.

The testbench's ``tap_reset`` run starts the TAP in each of its 16 states,
with ``MBIST_CTRL`` selected, bit 0 set and the request clear, resets it
through TMS while the lanes carry traffic, and checks that no run starts.
On the release 1.3 RTL it fails in exactly the five DR states, for example::

  start state Shift-DR: hdr_ready low on lanes ffff in 468 cycles from core cycle 15211 on, an MBIST run started
  read of address 0014 after the test reset from Shift-DR: 00000002, expected 00000001

A first version of the fix armed the core on the reset flag alone and left
the request's update as it was. Reasoning over it showed two gaps, each
then confirmed in simulation: once armed, a TMS reset from a scan of
``MBIST_CTRL`` that had shifted a 1 still started a run, and five TMS-high
cycles from a state where the request was high left Test-Logic-Reset on the
edge that cleared the request, so the core missed the reset. Both are
closed by the update rule and the earlier clear above.

2 Clock balance against the routed tile
=======================================

The top's register tree was balanced against the tile pins' mean arrival
plus a fixed 155 ps, which is the tile's mean insertion at the typical
corner (154.9 ps), while the tree is built and judged at SS, where the
routed tile takes 211.9 ps. The top's registers and SRAMs were therefore
clocked about 57 ps ahead of the tiles' registers. The tile's routed views
now carry the figure of each corner, and the top's tree hook reads the SS
one. The balance steps and figures are given in the top's clock tree
record, section 5.

3 Runs
======

Both runs lay out the top from its synthesized netlist on the release 1.3
tile, with the tile's SS insertion of 211.9 ps. Run 1 has the first version
of the TAP fix, run 2 the RTL of 8c6f352. The stage figures are at SS for
setup and at FF for hold, on estimated wires up to the global route and on
extracted wires at the final stage.

=========  ========  ========  ========  =======  =========  ========  =======
Run        CTS       GRT       GRT       Edges    Final      Final     Cells
           setup     setup     hold               setup      hold
           (ps)      (ps)      (ps)               (ps)       (ps)
=========  ========  ========  ========  =======  =========  ========  =======
1          +42.9     +24.7     +10.0     4,126    +59.8      +7.7      53,079
2          +36.1     +56.1     +10.0     5,362    +59.3      +4.2      52,530
=========  ========  ========  ========  =======  =========  ========  =======

Sign-off read both runs with ``--only slack,electrical``, as given below,
against the release run of release 1.3.

==============  =========  ========  ================================================
Run             Setup SS   Hold FF   Worst hold path
==============  =========  ========  ================================================
5863102 (1.3)   +74.4      +6.5
1               +59.9      +6.3
2               +67.1      +2.9      input ``dep_depth[39]`` to a depth report register
==============  =========  ========  ================================================

The setup margin falls because the top's registers are now clocked with the
tiles', later than before, which takes time from the broadcast and SRAM
paths into the tiles and gives it to the decision paths into the top. The
worst hold path is a port input whose budget counts from the mean register
arrival, while its register is clocked 32 ps later. Flat timing of run 2
read +24.2 ps of setup and +5.6 ps of hold, against +18.3 and +0.5 ps in
release 1.3.

4 Release layout
================

The release run of commit 599f7a2 (``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout with the locked limits beside it, 89 minutes) laid both
levels out from the sources. The tile came out as in release 1.3, and the
top as run 2 above. Both base configurations end SIGNOFF PASS, and the run
exits 2 for the two listed misses alone. Its figures against release 1.3
are given below.

=====================================  ===============  ===============
Figure                                 Release 1.3      Release 1.4
                                       (5863102)        (599f7a2)
=====================================  ===============  ===============
Top setup at SS (sign-off)             +74.4 ps         +67.1 ps
Top hold at FF (sign-off)              +6.5 ps          +2.9 ps
Flat setup at SS                       +18.3 ps         +24.2 ps
Flat hold at FF                        +0.5 ps          +5.6 ps
Top registers against tile registers   about -57 ps     -8.2 ps
Clock insertion, port to any sink      458.3 ps         447.6 ps
Latest tile clock pin                  236.7 ps         221.3 ps
Top power, full-load window            160.4 mW         160.3 mW
Top drop, VDD and VSS                  1.71%, 1.66%     1.57%, 1.60%
Block partial over full load           46.0%            46.3%
Block idle over full load              13.3%            13.7%
Top placed cells                       52,717           52,530
=====================================  ===============  ===============

The release 1.3 figure of the skew between the levels is estimated from
its balance against 155 ps, since that run did not report it; the rest are
measured. The tile's figures, its sign-off and the tile's share of the
power are those of release 1.3. The block's idle ratio rose with the delay
buffer and the later register tree, and stays under its limit of 15%.

The first release run of these sources (c607ac3) was stopped after the
top's design check failed on 13 bench runs against 12. Its tile had passed
sign-off, and the layouts were those of 599f7a2.

5 Not checked
=============

- The ``tap_reset`` run was seen to fail on the release 1.3 RTL in the
  testbench only. On the netlist it was played on the new netlist alone.
- The start states of ``tap_reset`` are reached by walking the TAP over its
  pins before the core's reset, not by setting the flops' power-up values;
  the core cannot tell the two apart, since nothing in the core is clocked
  by ``tap_tck``.
