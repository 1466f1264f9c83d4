========================
aru_top scan enable tree
========================

1 Path
======

The flat timing check of releases 1.1 and 1.2 meets setup at SS in the
functional mode by 3.1 ps, on ``scan_en`` to the AHB slave's registers::

  top only    24955   0   3.1   0.0  u_control.u_ahb.stage_low[13]$_DFF_P_/SE

``scan_en`` is launched against ``core_clk`` with 83.3 ps outside the
block, counted from the mean clock arrival of the core registers. The
register is a scan flop of chain 39 on ``fab_clk``, so the path is held to
the crossing bound of one core period with the clock latencies ignored and
no hold check. Its stages on the release 1.2 build, with sign-off's
extraction, are listed below. Positions are those of the cells in um. The
pin stands at (327.4, 157.2) and the register at (302.1, 192.8).

======================  ==================  ===============  ===========  ==========
Stage                   Cell                Position         Delay (ps)   Time (ps)
======================  ==================  ===============  ===========  ==========
launch at mean arrival                                                    499.7
input695                BUFx6f, SLVT        (325.2, 156.9)   21.0         520.7
rebuffer33216           BUFx2, RVT          (301.5, 157.1)   47.1         567.9
hold34825               BUFx2, RVT          (301.2, 190.1)   62.9         630.8
rebuffer33215           BUFx12f, LVT        (301.2, 190.6)   33.8         664.6
rebuffer33263           BUFx6f, RVT         (302.5, 191.4)   44.7         709.3
rebuffer33265           BUFx6f, RVT         (302.5, 192.2)   52.6         761.8
stage_low[13]/SE        SDFHx1, RVT         (302.1, 192.8)   1.1          762.9
======================  ==================  ===============  ===========  ==========

The required time is 833.3 ps less a setup time of 67.3 ps, 766.0 ps. The
block takes 263 ps over 61 um of distance. The net of rebuffer33216 runs 34
um north on M7 to hold34825, whose net runs 34 um back south to its other
load (load_slew26299, beside rebuffer33216), so the hold delay is made of
wire as well as of the buffer. Sign-off times the same path at +40.1 ps,
because its reference register, on the top alone, is clocked at 376.6 ps.
The flat session counts the tiles' registers and the SRAMs into the mean and
takes an SRAM clock pin at 413.6 ps as reference, which moves every port
path of the flat check about 37 ps against sign-off.

2 Cause
=======

Release 1.0.1 was laid out again from its tag, and its run reproduced the
final row of c981704 (50,693 cells, +30.3 ps, hold +4.5 ps). The path there
and in release 1.1 is compared below, both on the flow's own extraction in
the flat check. The flat setup of release 1.0.1, +22.4 ps at sign-off, lay
inside the tiles, and ``scan_en`` to the fabric registers was not near it.

===============================  =================  =================
Figure                           Release 1.0.1      Release 1.1
===============================  =================  =================
Buffers, port to stage_low[13]   4                  6, one for hold
Delay in the block               157.9 ps           264.1 ps
stage_low[13]/SE slack           +139.7 ps          +7.6 ps
Worst fabric register (SE)       +89.1 ps           +7.6 ps
Worst other enable (SE)          +20.5 ps           -1.6 ps
===============================  =================  =================

hold34825 was put in by the hold repair of the clock tree stage. On that
stage's database of release 1.1 the least hold slack behind it, at BC on
estimated wires, is that of ``spare_9_flop0/SE`` (+33.8 ps with the buffer,
whose delay is 26.6 ps). That flop stands 45 um from the port, at (283.0,
150.1), and is clocked behind the spare clock gate's own tree at 242.5 ps,
36 ps after the reference register. The spare flops near the port therefore
need delay on the enable. The enable has one tree for all 8,112 loads, so
repair put the delay at the head of a branch that also serves 117 fabric
registers, the enables of tiles 2, 3, 6 and 7, and 102 core registers. The
flow saw +68.8 ps on the fabric registers through it, so nothing pulled it
back, and later repair sized rebuffer33216 down from BUFx6f to BUFx2. The
release 1.0.1 tree has no spare loads, and its one hold buffer among the
fabric registers heads a leaf branch of 32 loads.

The constraint is not the cause. The same tree slowed the core-domain
enables as well (the tiles' scan enables fell to +6.8 ps at sign-off's
extraction), and no exception on the crossing would reach them. The bound
also stays, for three reasons. The shift mode holds ``scan_en`` at 1, so the
functional mode is the only one that times its transitions into chain 39.
Sign-off requires every asynchronous input to keep a bound. And the flow
repairs with these constraints, so a looser bound would let the fabric
branch slow down unseen.

3 Change tried
==============

A script run after the scan chains in the top's hook after global
placement removed the placement's buffers on the enable and split its loads
into five groups: fabric domain, core clock gates, core registers, tile
pins and spares. Each group got its own root buffer (BUFx12f, RVT) on the
port buffer's net at the centre of its loads, kept with dont_touch, and
repair built each group's tree below its root. The script stands at commit
9d2996f.

4 Results
=========

The change was tried on release 1.1's design (commit 1b4984b) in a scratch
clone, with the hook line added there and the release tile's views, and laid
out to the final stage. The figures below come from the flat check on the
flow's own extraction, setup at SS and hold at FF (on the same extraction),
next to the two releases read the same way. On the release 1.2 build this
extraction reads the fabric path 4.5 ps better than sign-off's (+7.6 against
+3.1 ps).

===============================  =============  =============  ==============
Figure                           Release 1.0.1  Release 1.1    1.1 with the
                                                               branches
===============================  =============  =============  ==============
scan_en to fabric registers      +89.1 ps       +7.6 ps        +43.9 ps
scan_en to other enables         +20.5 ps       -1.6 ps        +0.8 ps
scan_en hold, FF                 +55.5 ps       +54.2 ps       +81.5 ps
Flat setup, all paths            +16.7 ps       -1.6 ps        +0.8 ps
Flat hold, all paths, FF         +4.5 ps        +7.8 ps        +2.3 ps
Flow's final setup, WC           +30.3 ps       +12.8 ps       +10.3 ps
Flow's final hold, BC            +4.5 ps        +7.8 ps        +8.2 ps
Cells                            50,693         51,646         51,407
Cell area                        7,639.8 um2    7,715.8 um2    7,624.3 um2
===============================  =============  =============  ==============

The worst fabric register now sees 218 ps in the block, through the port
buffer, two buffers that repair put on the port buffer's net, the fabric
root and two buffers of its own tree. In the flow's own final report the
path went from +39.6 to +74.5 ps. The enables of the core registers, the
gates and the tiles still end near zero in the flat check. The flow sees
them about 37 ps better, for the reason given in section 1, and leakage
recovery takes what lies above its margin. The worst hold at FF fell from
+7.8 to +2.3 ps, on an output (``dec_data[172]``) off the enable. It comes
with the new placement, and sign-off's FF extraction has not read it.

The same script was then laid out on the present top (commit eecea0f, with
62 spare clusters) in a scratch clone, with the tile views of that commit's
own build, and set against the final layout of that build, read the same
way. There the fabric registers already stood clear of the spares' hold
delay, and the enables of the other groups came out lower, as listed below.

===============================  =============  ==============
Figure                           eecea0f        eecea0f with
                                                the branches
===============================  =============  ==============
scan_en to fabric registers      +37.3 ps       +40.7 ps
scan_en to other enables         +30.5 ps       +13.9 ps
Flat setup, all paths            +15.0 ps       +13.9 ps
Flat hold, all paths, FF         +8.6 ps        +5.5 ps
===============================  =============  ==============

The enables of the core registers, gates and tiles end wherever repair and
leakage recovery leave them above the flow's margin, which lies about 37 ps
below zero in the flat check. Across the four layouts they came out between
-1.6 and +30.5 ps, so the split moves the fabric branch out of that spread
but does not close the rest of it.

Two earlier trials were not kept. In one, the roots were LVT, and the
leakage stage stopped on the first root that it tried to swap, since a
dont_touch cell cannot be swapped. That run reached routing, where the
fabric registers stood at +93.4 ps. In the other, the roots stood beside the
port buffer. The registers' tree then started 490 ps late at placement, and
repair sized 28,000 cells up and kept 6,000 buffers more. It was stopped at
global routing.

5 Decision
==========

The split is not part of release 1.3. On the release 1.3 layout the fabric
branch already stands at +37.3 ps, because the spare flops near the port no
longer pull a hold buffer into its head, and the split gains only 3.4 ps
there while it costs 1.1 ps of flat setup and 3.1 ps of flat hold. The
script was therefore removed from the flow's files again. The crossing
bound on ``scan_en`` into the fabric domain stays as written, for the
reasons of section 2, and the release 1.3 figures of the path are those of
the release run.

No sign-off was run on the trial layouts, so their figures rest on the
flow's extraction. Nothing holds the enables of the core registers, gates
and tiles to a margin in the flat check, and the 37 ps between the flat
check's reference and sign-off's was left as it is.
