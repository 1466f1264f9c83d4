====================================
Clock gates on valid and update bits
====================================

1 Cause
=======

With the clock tree settings of 75bc2b8, the block drew 105.77 mW at full
load, 49.54 mW partial and 16.39 mW idle, so idle stood at 15.5% of full
load. The power breakdown (record of the power breakdown) gives the top's
retire line and new slots 1.11 mW and its port-state registers, the update
bits among them, 0.47 mW of the power that does not follow the headers.
Banks of bits that change only while one of them is set loaded in every
cycle on the ungated clock: 272 valid bits of the top's retire line, the
64 update bits of its broadcast, and in each tile the valid bits of T2 to
T4 (eight) and the slot valid bits of the load copy (32). Each ungated flop
also took balancing buffers of its own in the tree.

2 Change
========

Commit e5dfac7 gives each such bank a gate that opens while one of its bits
is set or one is arriving, and in reset: one per lane's retire line and one
per eight ports for the update bits at the top, one per lane and one per
four slots in the tile. Following the design review (C5, C6), the tile's
slot gates take the valid bits at the pins before the own slots are
masked, and the top's update gates the channels' hits rather than the
compare that ends the merge.

3 Results
=========

Both layouts were built with ``make tile-abstract-final`` and ``make
top-final`` (4 threads) and measured by ``make check-power``. Before is the
layout of 75bc2b8 (the clock tree settings alone), after that of e5dfac7.
Power is standard-cell power at SS, in mW. The top's own part is the block
less the eight tiles.

=============================================  ==========  ==========
Figure                                         Before      After
=============================================  ==========  ==========
Block power, full, partial, idle               105.77      106.45
                                               49.54       50.47
                                               16.39       15.93
Block idle, partial load, share of full load   15.5%       15.0%
                                               46.8%       47.4%
Top's own part, full, partial, idle            36.68       35.50
                                               19.26       18.69
                                               6.79        5.74
Tile 0, full, partial, idle                    8.64        8.87
                                               3.75        3.94
                                               1.19        1.28
Tile 0 idle, partial load, share of full load  13.8%       14.4%
                                               43.4%       44.4%
Tile setup WNS, final stage (ps)               +18.7       +10.8
Tile hold WNS at FF, final stage (ps)          +10.4       +10.1
Top setup WNS, final stage (ps)                +23.2       +24.7
Top hold WNS at FF, final stage (ps)           +8.0        +4.8
=============================================  ==========  ==========

At the top, the 336 flops behind 24 gates took 1.05 mW off the idle power
and 1.18 mW off full load. In the tile the gates raised power in every
workload, the clock group of tile 0 from 0.455 to 0.553 mW at idle. A
gate's clock pin is about 2 fF against 0.45 fF for a flop, so the twelve
gates load the root about as much as the 40 flops that they take off it,
and the tree built to them came out larger. The tile's worst path moved to
the gates' enables from the pins.

4 Decision
==========

Commit 38a6fad takes the tile's gates out again and keeps the top's. The
tile is then the tile of 75bc2b8, with its +18.7 ps of setup.

5 Not checked
=============

No sign-off run was made of either layout alone; the timing figures are
the flow's own, on its extraction at the final stage. The top's hold of
+4.8 ps at FF lies on scan paths from the merge's new slots, which shift
mode times at sign-off.
