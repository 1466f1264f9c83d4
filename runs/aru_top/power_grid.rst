=====================
aru_top power grid
=====================

1 Grid
======

The top's cells take M1 rails doubled on M2, M5 straps every 5.4 um and M6
straps every 10.8 um, as in the tile. M7 straps (0.544 um, a pair every
10.8 um) cross the whole die and join the tiles' M6 pins, and the SRAMs'
M4 rails through M5. M8 and M9 carry power only. Sign-off feeds each rail
at its own M9 straps under each of its bumps: a 50 um array centred on the
die (6 by 6 bumps), VDD and VSS alternating in both directions, with 20 um
pads. ``flow/aru_top/bump_sources.py`` writes the feed points from the
final DEF, three along the pad on every strap of the rail that lies under
it.

2 First run
===========

The first whole sign-off of the routed top had one strap of each rail on
M8 and on M9, 1.6 um wide, every 50 um, the M9 pair under each bump column.
It failed the static drop at the full-load window (170.2 mW)::

  FAIL  ir           0 of 2 items passed, 914 s
          fail drop/VDD: 6.6917 % (at most 1.8), 42.2 mV at g_tile[7].u_tile (285.828, 37.644)
          fail drop/VSS: 18.976 % (at most 1.8), 120 mV at g_tile[4].u_tile (36.684, 37.26)

The solver takes 0.4 ohm a square on M7, M8 and M9 alike, so a 1.6 um strap
has 0.25 ohm per um. The largest currents, up to 19 mA, ran along the M9
straps from the feed points to the nearest M8 strap of the same rail. The
M8 straps of VDD lay beside the bump rows, while those of VSS lay 25 um
away, half-way between them, which explains the difference between the
rails. Nothing in the tiles or in the lower layers was at fault: the
tiles' M6 pins carried less than 1 mA each.

3 Fix
=====

The technology LEF allows 2 um at most on M8 and M9, so 8 um straps were
refused, and wires that wide keep 1 um apart. Both layers are therefore filled with
2 um straps at 1 um spacing, VDD and VSS alternating. Each rail holds a
third of each layer, every 20 um pad lands on three straps of its rail, and
M7 is fed every 6 um. The crossings of M8 and M9 take 36 cuts each.

4 Result
========

The drop before and after the change is given below, on the same
full-load window of the workload and the same feed rule.

===============================  ==============  ==============
Figure                           1.6 um, 50 um   2 um, 6 um
===============================  ==============  ==============
Power of the window              170.2 mW        168.6 mW
Worst drop, VDD                  42.2 mV, 6.69%  10.1 mV, 1.60%
Worst drop, VSS                  120 mV, 18.98%  9.9 mV, 1.57%
Average drop, VDD                16.4 mV         2.9 mV
Average drop, VSS                76.8 mV         2.8 mV
===============================  ==============  ==============

Both rails now meet the top's share of 1.8%, with 1.3 mV in hand. The worst
points lie among the hold buffers at the upper pin-access band of tile 0,
where the cells are densest and draw through the M1 and M2 rails. The tile's
own drop (0.22%) comes on top, which the project's drop map adds up. The
SRAMs draw only what their Liberty states, so the figures are estimates.
