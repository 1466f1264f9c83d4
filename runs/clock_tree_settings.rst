============================================
Clock trees of smaller buffers and clusters
============================================

1 Cause
=======

The power breakdown of the routed block (``make power-breakdown``, record
of the power breakdown, layout of 6f2997e) gives the clock trees ahead of
the clock gates 8.0 mW of the 34.1 mW that do not follow the headers: the
top's register tree 4.06 mW and each tile's 0.50 mW, in every workload.
The tile's tree ahead of its gates held 63 buffers (40 BUFx12f, 14 BUFx8, 9
BUFx4f) for 65 gates and 63 flops, and most of them drove two to ten
sinks. The top's held 496 buffers, 256 of them BUFx12f, for 466 gates, 520
flops, 8 tiles and 16 SRAMs. Clusters of 10 um held two or three sinks at
the gates' spacing, and the tree builder, which balances the ungated flops
against the gated branches, had only BUFx4f and larger to build the
delays with.

2 Change
========

Commit 75bc2b8 gives the tree builder BUFx2, BUFx3 and BUFx6f besides
BUFx4f, BUFx8 and BUFx12f, and clusters of up to 25 um, at both levels. The
trunk to the tiles, the tiles' own buffers at the top and the SRAM clock
buffers are placed by the project's hooks and keep their cells.

3 Results
=========

The layouts were built with ``make tile-abstract-final`` and ``make
top-final`` (4 threads) on the RTL of 62a1a0d with the change applied, and
measured by ``make check-power``. The figures before are those of the
layout of 6f2997e (rebuilt at d8b74d9, the same to the cell). Power is
standard-cell power at SS, in mW.

============================================  ==========  ==========
Figure                                        Before      After
============================================  ==========  ==========
Tile tree buffers (tree builder's report)     176         131
Tile tree latency as built (ps)               197-213     187-193
Tile tree skew as built (ps)                  16.1        6.7
Top register tree buffers                     1,240       704
Tile setup WNS, final stage (ps)              +13.6       +18.7
Tile hold WNS at FF, final stage (ps)         +8.9        +10.4
Top setup WNS, final stage (ps)               +26.5       +23.2
Top hold WNS at FF, final stage (ps)          +6.8        +8.0
Tile cells                                    27,200      27,050
Top cells                                     52,387      51,870
Block power, full load                        111.63      105.77
Block power, partial load                     53.43       49.54
Block power, idle                             19.25       16.39
Block idle, share of full load                17.2%       15.5%
Block partial load, share of full load        47.9%       46.8%
Tile 0 idle, share of full load               15.3%       13.8%
Tile 0 partial load, share of full load       44.2%       43.4%
============================================  ==========  ==========

The block's clock group fell from 24.08, 15.54 and 9.57 mW to 19.81, 12.53
and 7.02 mW in the three workloads. The idle ratio of a tile now meets its
limit; the block's idle ratio and both partial-load ratios still miss::

  FAIL power_ratios_block: idle 15.5% > 15%, partial 46.8% > 40% of full load (105.77 mW)
  FAIL power_ratios_tile: partial 43.4% > 40% of full load (8.64 mW)

4 Not checked
=============

No sign-off run was made of this layout alone. Its timing figures are the
flow's own, on its extraction at the final stage. The top's global route
missed setup by 21.8 ps on estimated wires, as before the change, and the
extracted layout meets it.
