==========================
aru_top global route
==========================

1 Pin access
============

The first global route of the clock-tree database stopped before routing,
at pin access: 4,460 pins of the tiles and SRAMs had no access point. The
macros had been set in place by hand, off the track grid, so every second
tile pin and every SRAM pin missed its tracks. The macro placer now
puts each tile and SRAM at the planned place within a pitch, on tracks.

2 Pin-access bands
==================

With the macros on tracks, the first route passed, but 8,922 gcell edges
were over the capacity that the router's layer adjustment leaves, and 6,900
of them lay in the two pin-access bands along the tile edges, with 1,300
more along the die's south edge. The router runs each broadcast bit along
the band from tile to tile. About 920 nets (the broadcast and the
configuration) do so in each band, and M2, M4 and M6 give 48 tracks per um
across it after the adjustment, so the band and its halo need about 19 um,
where they had 12. The bands went from 10 to 17 um, which made the die
14 um taller (aspect 1.02).

The tightest gcells then lay on the south edge beside the middle channel.
The 138 depth and hint pins were spread over 35 um, over two tiles, and
their wires met the port buffers in the channel along the die's edge. They
now stand one M7 track apart on M5 and M7, within the 12 um channel.

3 Repair on the global routes
=============================

After the first route the flow repairs the design on the routed wires. That
repair added 58,000 to 59,000 buffers in every run, on 12,900 long wires
and 20,000 nets into or over blocks, and the route after it failed with 10%
of the die over what detailed routing can fill (321% at worst, at the top
of the middle channel under the lower tiles). Only 12 nets broke a slew
limit before it (by 36 ps at most). The rest of
the buffers guard against the slew that switching neighbours could add over
the tiles, which no limit asks for. A trial on the same database with
setup and hold repair alone added 2,385 cells, took the worst setup slack
from -200 to -21 ps, left no slew violation, and routed again with all
crowded edges keeping free tracks. The flow's repair is now skipped, and
the route hook repairs setup and hold on the routes, then routes the
changed nets again. A broadcast bit to the far tile then missed by 9 ps, so
the repair keeps 10 ps of setup in hand, as it keeps 10 ps of hold.

4 Results
=========

The global route runs are given below, at SS for setup and FF for hold, on
the router's estimates. Edges are those over the adjusted capacity, all
with free tracks, first after the first route and then after repair.

=============================  ==========  ============  ========  ========  =========
Run                            Edges,      Edges,        WNS (ps)  Hold      Outcome
                               first       after repair            (ps)
=============================  ==========  ============  ========  ========  =========
1, macros set by hand          none        none                              no pin access
2, macros on tracks            8,922       failed                            overflow
3, 17 um bands                 4,810       failed                            overflow
4, south pins, own repair      2,205       6,017         +8.6      +10.0     routed
5, trunk cell in the balance   5,275       3,578         -9.1      +10.0     routed
6, 10 ps setup margin          5,556       3,747         -7.9      +10.0     routed
=============================  ==========  ============  ========  ========  =========

Run 4 had the overshooting clock balance of the clock tree record, so its
slack is not comparable. The remaining miss of run 6 is one lane's side
fields into tile 6, through small RVT buffers that hold repair at FF keeps
slow. Detailed routing of run 6 ends with no violation, and the extracted
final layout meets setup by 56.7 ps and hold by 7.1 ps.

The router's own lines behind these figures stand with the tools' log
excerpts. The congestion map of the final global route of the release run of 599f7a2
(``aru_top_congestion.png``) was drawn by a global route of its own from the
DEF, with three rounds of rip-up. It shows the pin-access bands and the
middle of the spine, where the merge sits, as the busiest places. The
tiles and SRAMs appear full, since they shut the layers below M7 and M5.
