=============
aru_top runs
=============

1 Layout runs
=============

The top's layout runs from placement to GDS are listed below. Each starts
from the synthesized netlist of the RTL that stood at its commit and reads
the routed tile. Setup is taken at SS and hold at FF, on estimated wires up
to global route and on extracted wires at the final stage. Overflow counts
the gcell edges over the capacity that the layer adjustment leaves, after
the last incremental route. None of them was short of real tracks, which
would have stopped the route. Cells leave out taps and fillers, and area is
that of the cells alone.

========  =========  ========  ========  ========  =========  ========  =====  ======  ==========
Commit    Stage      Cells     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Util.   Area (um2)
========  =========  ========  ========  ========  =========  ========  =====  ======  ==========
6b37190   place      45,452    +62.1     0.0                                    6.2%
ee0a5da   cts        49,375    +5.9      0.0       +10.0                        6.7%    6,741.4
c7408ca   place      46,013    +69.7     0.0                                    6.0%
c7408ca   cts        49,573    +13.0     0.0       +10.0                        6.6%    6,865.2
c7408ca   grt        51,734    -7.9      -7.9      +10.0      3,747              7.5%    7,842.0
c7408ca   route      51,734                                             0      7.5%    7,842.0
c7408ca   final      51,734    +56.7     0.0       +7.1                 0      7.5%    7,842.0
82ea91a   place      45,813    +53.3     0.0                                    6.0%
82ea91a   cts        49,234    -9.0      -149.8    +10.0                        6.4%    6,725.6
82ea91a   grt        52,135    -18.9     -52.5     +10.1      3,685              7.5%    7,813.3
82ea91a   route      52,135                                             0      7.5%    7,813.3
82ea91a   final      52,135    +2.9      0.0       +7.8                 0      7.5%    7,813.3
6f2997e   place      46,786    +36.6     0.0                                    5.9%
6f2997e   cts        49,997    +24.3     0.0       +10.0                        6.3%    6,760.3
6f2997e   grt        52,387    -25.0     -25.0     +10.0      4,346              7.3%    7,793.7
6f2997e   route      52,387                                             0      7.3%    7,793.7
6f2997e   final      52,387    +26.5     0.0       +6.8                 0      7.3%    7,793.7
ad11206   place      46,227    +51.6     0.0                                    5.9%
ad11206   cts        49,720    +14.5     0.0       +10.0                        6.3%    6,737.0
ad11206   grt        52,074    -7.2      -13.9     +10.0      1,746              7.2%    7,762.3
ad11206   route      52,074                                             0      7.2%    7,762.3
ad11206   final      52,074    +41.9     0.0       +0.8                 0      7.2%    7,762.3
38a6fad   place      46,489    +58.8     0.0                                    5.9%
38a6fad   cts        49,846    +27.3     0.0       +10.0                        6.3%    6,728.8
38a6fad   grt        51,901    -8.9      -24.4     +10.0      3,418              7.1%    7,575.6
38a6fad   route      51,901                                             0      7.1%    7,575.6
38a6fad   leakage    51,901    +5.7      0.0       +7.0                         7.1%    7,575.6
38a6fad   final      51,901    +5.7      0.0       +7.5                 0      7.1%    7,575.6
bc1564c   place      46,468    +59.3     0.0                                    5.9%
bc1564c   cts        48,655    +16.0     0.0       +10.0                        6.2%    6,624.3
bc1564c   grt        50,692    -0.0      -0.0      +10.0      1,994              7.1%    7,639.7
bc1564c   route      50,692                                             0      7.1%    7,639.7
bc1564c   leakage    50,692    +30.4     0.0       +4.5                         7.1%    7,639.7
bc1564c   final      50,692    +30.4     0.0       +4.5                 0      7.1%    7,639.7
ebeb998   place      46,308    +58.1     0.0                                    5.9%
ebeb998   cts        50,028    +19.3     0.0       +10.0                        6.3%    6,803.9
ebeb998   grt        51,830    -51.6     -194.9    +9.9       5,643              7.2%    7,741.6
5a582a8   place      47,319    +7.1      0.0                                    6.0%
5a582a8   cts        50,515    +28.8     0.0       +10.0                        6.4%    6,833.8
5a582a8   grt        52,550    -14.8     -24.2     +10.0      3,826              7.1%    7,659.8
5a582a8   route      52,550                                             0      7.1%    7,659.8
5a582a8   leakage    52,550    +43.3     0.0       +8.0                         7.1%    7,659.8
5a582a8   final      52,550    +40.6     0.0       +8.0                 0      7.1%    7,659.8
c981704   place      46,468    +59.3     0.0                                    5.9%
c981704   cts        48,655    +16.0     0.0       +10.0                        6.2%    6,624.3
c981704   grt        50,692    -0.0      -0.0      +10.0      1,994              7.1%    7,639.7
c981704   route      50,692                                             0      7.1%    7,639.7
c981704   leakage    50,692    +30.4     0.0       +4.5                         7.1%    7,639.7
c981704   repair     50,693    +30.3     0.0       +4.5                 0      7.1%    7,639.8
c981704   final      50,693    +30.3     0.0       +4.5                 0      7.1%    7,639.8
33bb3d7   place      46,685    +31.5     0.0                                    5.9%
33bb3d7   cts        49,509    +18.2     0.0       +10.0                        6.3%    6,721.6
33bb3d7   grt        51,644    -17.2     -34.1     +10.2      2,020              7.2%    7,715.6
33bb3d7   route      51,644                                             0      7.2%    7,715.6
33bb3d7   leakage    51,644    +22.3     0.0       +7.8                         7.2%    7,715.6
33bb3d7   repair     51,646    +22.3     0.0       +7.8                 0      7.2%    7,715.8
33bb3d7   final      51,646    +12.8     0.0       +7.8                 0      7.2%    7,715.8
151421a   grt        52,549    -42.6     -96.9     +10.0      2,270              7.1%    7,580.4
151421a   final      52,549    +37.4     0.0       +8.2                 0      7.1%    7,580.4
3932694   place      47,214    +43.7     0.0                                    6.0%
3932694   cts        50,580    +32.6     0.0       +10.0                        6.3%    6,751.4
3932694   grt        52,560    +17.7     0.0       +8.3       2,019              7.2%    7,643.1
3932694   final      52,562    +50.1     0.0       +7.5                 0      7.2%    7,643.3
1a1fc96   place      46,709    +58.9     0.0                                    5.9%
1a1fc96   cts        51,057    +22.6     0.0       +10.0                        6.3%    6,789.9
1a1fc96   grt        53,931    +19.9     0.0       +10.0      1,763              7.4%    7,959.0
1a1fc96   route      53,931                                             0      7.4%    7,959.0
1a1fc96   final      53,931    +21.4     0.0       +7.2                 0      7.4%    7,959.0
5863102   place      53,095    +65.5     0.0                                    6.5%
5863102   cts        50,540    +63.6     0.0       +10.0                        6.3%    6,769.5
5863102   grt        52,716    +37.0     0.0       +10.0      2,319              7.4%    7,937.0
5863102   route      52,716                                             0      7.4%    7,937.0
5863102   final      52,717    +67.4     0.0       +6.5                 0      7.4%    7,937.2
599f7a2   place      46,503    +49.1     0.0                                    5.9%
599f7a2   cts        50,007    +36.1     0.0       +10.0                        6.3%    6,751.2
599f7a2   grt        52,530    +56.1     0.0       +10.0      5,362              7.3%    7,841.6
599f7a2   route      52,530                                             0      7.3%    7,841.6
599f7a2   final      52,530    +59.3     0.0       +4.2                 0      7.3%    7,841.6
========  =========  ========  ========  ========  =========  ========  =====  ======  ==========

The die is 322.4 x 315.6 um at commit 6b37190 and 322.4 x 329.4 um from
commit c7408ca on, with the wider pin-access bands. The runs of the commits
between, which did not reach detailed routing, are in the records of the
clock tree and the global route. Commit 82ea91a changed only the M8 and M9
straps, whose vias moved the placement. Its misses before the final stage
lie on the MBIST write data, one register that reaches every SRAM's 64 data
pins across the die (-18.9 ps), and on broadcast bits to the far tiles
(-16.5 ps), both on the router's estimates. The extracted layout meets
them, and sign-off finds +11.0 ps. Commit ad11206 clocks each SRAM through a
clock gate on its chip enable, as the record of the SRAM clock gates gives,
and its final hold of +0.8 ps lies on a scan path of the merge.

The rows of 38a6fad and bc1564c come from the release build (``make
signoff SIGNOFF_FLAGS=--record`` in a clean clone), on the die of
327.4 x 332.1 um. Commit 38a6fad builds the clock trees from smaller buffers
in clusters of up to 25 um, gates the update bits and the retire lines'
valid bits, and moves cells with slack to a higher threshold voltage after
routing (leakage row). Its top was laid out on the tile's LEF and Liberty
views of an earlier tile, which the build folder still held, and failed
LVS. Commit bc1564c changes only how make asks for the tile's views, and
its rows are the same design on the views of the tile of 38a6fad. Its
global route misses setup by less than 0.05 ps on estimated wires, and the
extracted layout meets it.

Commit ebeb998 gives each SRAM pair a copy of the MBIST registers, and commit
5a582a8 guides the copies into the gaps of their pairs. Both were laid out
on the release tile's views, and the record of the MBIST copies gives their
global routes. The run of ebeb998 stopped at the global route, where
broadcast bits missed by up to 51.6 ps. The copies were taken out again, as
that record says, so the layouts after them are those of bc1564c's design.

The rows of c981704 come from the release run of release 1.0 in a clean
clone. Up to the leakage stage they equal those of bc1564c. The repair stage
(``repair``) moved one driver to SLVT and added one buffer, and its route
left no violation (runs/aru_top/electrical_repair.rst).

The rows of 33bb3d7 come from the release run of release 1.1 in a clean
clone, with 30 spare clusters (420 cells) and the spare clock gate placed
before global placement, and the drivers of the SRAM clock taps sized up
(runs/spare_cells.rst). Its global route misses setup by 17.2 ps on
estimated wires, on a new slot of the broadcast
(``u_load_merge.g_slot[0].u_new.q[1]``) to tile 7, and the extracted layout
meets it. The final row reads the flow's functional
constraints, in which ``scan_en`` is free, and its worst path runs from
``scan_en`` to the AHB slave's registers, which the sign-off's modes hold
constant.

Release 1.3 lays the top out again from the RTL that carries the vc 3 rule,
with the top's new spare plan and SRAM clock taps (the release 1.3 layout
record). The runs of 151421a and 3932694 stood on a tile whose outline had
shrunk with its netlist, so their die was 326.1 x 331.6 um. In 151421a the
global route missed by 42.6 ps on a decision bit from tile 2 to its port
register, on routes that the first repair's hold buffers and legalisation
had moved after it. A second setup repair on the routes as they then stood
(3932694) met at +17.7 ps. From 1a1fc96 on the tile's outline, and with it
the top's die of 327.4 x 332.1 um, is release 1.1's again. That layout met
at the global route too, but its counters' increments ended at +21.4 ps in
the final stage and +29.3 ps at sign-off (``--only slack``, hold +7.1 ps),
so the repair of 5863102 keeps 30 ps of setup in hand instead of 10. The
rows of 5863102 are those of the release run of release 1.3.

Release 1.4 lays the top out again from the RTL of 8c6f352, in which a test
reset never starts MBIST, with the register tree balanced to the routed
tile's mean insertion of 211.9 ps at SS instead of 155 ps (the release 1.4
layout record). The rows of 599f7a2 are those of its release run, and the
layout equals that of the trial of the same sources in the release 1.4
record, run 2. The balance puts one delay buffer ahead of the register tree,
and the final hold of +4.2 ps lies on an input from ``dep_depth[39]``.

2 Sign-off runs
===============

The whole sign-off runs of the routed top are listed below, at SS for
setup and FF for hold. The sign-off record gives the failures and their
causes.

===========  ==========  =========  ==========  =========  ====================
Layout       Setup (ps)  Hold (ps)  Power (mW)  IR drop    Failed checks
===========  ==========  =========  ==========  =========  ====================
c7408ca      +59.1       +7.9       170.2       18.98%     ir, levels, record
82ea91a      +11.0       +7.5       168.6       1.60%      levels
82ea91a      +11.0       +7.5       168.6       1.60%      levels (stale pending row)
6f2997e      +31.9       +6.6       165.5       1.64%      none (SIGNOFF PASS)
38a6fad                                                    lvs, run stopped
                                                           after macros
bc1564c      +35.9       +5.1       156         1.51%      electrical, run
                                                           killed after ir
c981704      +35.9       +5.1       156.1       1.51%      none (SIGNOFF PASS)
33bb3d7      +28.3       +7.6       156.6       1.52%      none (SIGNOFF PASS,
                                                           release 1.1)
665d7f5      +28.3       +7.6       156.5       1.52%      frozen and goals, both
                                                           'tool:' rows (SIGNOFF
                                                           OPEN, release 1.2, ECO
                                                           configuration)
5863102      +74.4       +6.5       160.4       1.71%      none (SIGNOFF PASS,
                                                           release 1.3)
c607ac3                                                    design (13 bench runs
                                                           against 12), run stopped
599f7a2      +67.1       +2.9       160.3       1.60%      none (SIGNOFF PASS,
                                                           release 1.4)
===========  ==========  =========  ==========  =========  ====================

Both runs had the clock trunk's net names of commit 115b967, which change
no figure of the layout. The first run's record check failed only because
the project's run figures had no row of the top yet, and the second run
wrote them.

Release 1.2 (commit 665d7f5) keeps the top's layout of 33bb3d7, which its
release run rebuilt exactly, so it has no layout row of its own. Its
sign-off run of the ECO configuration is given in the sign-off record,
section 8.

No figures were written for the first run of 38a6fad, which was stopped
once LVS had failed. The run of bc1564c was killed when the machine ran out
of memory while the routing and DRC checks ran, so it wrote no report and
gave no verdict. Its figures are taken from the timing reports and the drop
analysis that it had finished, and its power is the total that the drop
analysis was given.

3 Scan chains
=============

The top's own chains of the last layout are given below, as the placement
stage stitched them. Wire is the sum of the distances between neighbours,
before routing. Chains 0 to 31 run inside the tiles, four to a tile, from
and to the top's ports. The 87 flops of the TAP are not scanned, and every
synchronizer's two stages stand side by side in their chain. The enable
reaches 7,577 flops, 416 clock gates and the eight tiles through a tree of
691 repeaters in the final layout, ten deep, with 45 loads at most.

=======  ========  =======  =========
Chain    Domain    Flops    Wire (um)
=======  ========  =======  =========
32       core_clk  1,054    4,076
33       core_clk  1,054    3,856
34       core_clk  1,055    4,138
35       core_clk  1,054    4,414
36       core_clk  1,056    4,541
37       core_clk  1,055    4,015
38       core_clk  1,055    4,504
39       fab_clk   194      832
=======  ========  =======  =========

No shift simulation of the routed top was run here. Sign-off times the
shift mode with the enable held at 1 (setup +2.31 ns, hold +7.5 ps).
