==============
aru_tile runs
==============

1 Layout runs
=============

The tile's layout runs from placement to GDS are listed below. Each run
starts from the synthesized netlist of the RTL that stood at its commit.
Setup is taken at SS and hold at FF, on estimated wires up to global route
and on extracted wires at the final stage. Overflow counts the gcell edges
over the capacity that the layer adjustment leaves, after the last
incremental route. None of them was short of real tracks, which would have
stopped the route.

========  =========  ==========  ========  ========  =========  ========  =====  ======  ==========
Commit    Stage      Cells       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Util.   Area (um2)
========  =========  ==========  ========  ========  =========  ========  =====  ======  ==========
bdf4ea2   place      24,901      +8.3      0.0                                   68.0%
bdf4ea2   cts        26,773      +10.4     0.0       +10.0                       72.0%   3,413.9
bdf4ea2   grt        27,128      +10.6     0.0       +10.1      10                72.6%   3,445.9
bdf4ea2   route      27,128                                                0     72.6%   3,445.9
bdf4ea2   final      27,128      +10.9     0.0       +9.5                  0     72.6%   3,445.9
9d769d8   place      25,005      +21.1     0.0                                   68.2%
9d769d8   cts        26,514      +2.8      0.0       +10.0                       71.5%   3,390.7
9d769d8   grt        26,696      +2.6      0.0       +10.3      34                71.8%   3,406.0
9d769d8   route      26,696                                                0     71.8%   3,406.0
9d769d8   final      26,696      +3.0      0.0       +10.1                 0     71.8%   3,406.0
6f2997e   place      25,155      +38.3     0.0                                   66.9%
6f2997e   cts        27,023      +10.8     0.0       +10.0                       70.7%   3,481.2
6f2997e   grt        27,200      +8.9      0.0       +10.3      50               71.3%   3,509.7
6f2997e   route      27,200                                               0      71.3%   3,509.7
6f2997e   final      27,200      +13.6     0.0       +8.9                 0      71.3%   3,509.7
38a6fad   place      25,155      +38.3     0.0                                   66.9%
38a6fad   cts        26,899      +20.2     0.0       +10.0                       70.1%   3,451.5
38a6fad   grt        27,050      +11.4     0.0       +10.3      48               70.6%   3,478.5
38a6fad   route      27,050                                               0      70.6%   3,478.5
38a6fad   leakage    27,050      +19.1     0.0       +10.1                       70.6%   3,478.5
38a6fad   final      27,050      +18.8     0.0       +10.4                0      70.6%   3,478.5
33bb3d7   place      25,453      +37.7     0.0                                   67.6%
33bb3d7   cts        27,296      +16.5     0.0       +10.0                       71.0%   3,496.1
33bb3d7   grt        27,430      +9.7      0.0       +10.0      38               71.5%   3,518.5
33bb3d7   route      27,430                                               0      71.5%   3,518.5
33bb3d7   leakage    27,430      +16.5     0.0       +9.6                        71.5%   3,518.5
33bb3d7   final      27,430      +17.5     0.0       +9.6                 0      71.5%   3,518.5
665d7f5   eco        27,430      +17.5     0.0       +9.6                 0      71.5%   3,518.5
55ec375   place      25,254      +36.4     0.0                                   67.6%
55ec375   cts        27,045      +20.6     0.0       +10.1                       71.3%   3,480.1
55ec375   grt        27,196      +10.1     0.0       +10.1                       71.8%   3,506.5
55ec375   final      27,196      +16.3     0.0       +8.6                 0      71.8%   3,506.5
151421a   final      27,367      +21.1     0.0       +10.1                0      72.0%   3,517.4
1a1fc96   place      25,240      +20.0     0.0                                   67.0%
1a1fc96   cts        27,543      +14.2     0.0       +12.0                       71.8%   3,534.2
1a1fc96   grt        27,864      +9.0      0.0       +12.1      28               72.5%   3,570.4
1a1fc96   route      27,864                                               0      72.5%   3,570.4
1a1fc96   leakage    27,864      +17.2     0.0       +11.5                       72.5%   3,570.4
1a1fc96   final      27,864      +17.1     0.0       +11.5                0      72.5%   3,570.4
599f7a2   final      27,864      +17.1     0.0       +11.5                0      72.5%   3,570.4
========  =========  ==========  ========  ========  =========  ========  =====  ======  ==========

The cell count of a placed run leaves out taps and fillers. Commit 9d769d8
changed only the power grid, whose denser straps moved the placement.
Commit 38a6fad is the release layout, built in a clean clone by ``make
signoff SIGNOFF_FLAGS=--record``. Its clock tree has the smaller buffers and
the 25 um clusters of commit 75bc2b8, and its leakage row is the stage that
moves cells with slack to a higher threshold voltage after routing, whose
database the final stage takes. Its placement gives the figures of 6f2997e,
because neither change reaches that stage. Commit 33bb3d7 is the layout of
release 1.1, with 25 spare clusters (350 cells) and the spare clock gate
placed before global placement, built by the release run. Its cells and
area count the spares. Commit 665d7f5 is release 1.2: its release run
rebuilt the layout of 33bb3d7 exactly and made the metal-only change on it
(``eco`` row, the final stage of the changed tile, runs/metal_change.rst).
The router of the change left no violation on its 14 nets.

Release 1.3 lays the tile out again from the RTL that carries the vc 3
rule. The first layout (55ec375) sized its outline from the netlist's cell
area as before, and the new netlist, 1% smaller, gave a die of 5,189 um2
instead of release 1.1's 5,232 um2. Its hold repair kept 10 ps in hand, and
sign-off read +18.0 ps of setup and +9.3 ps of hold (``--only slack``),
both under release 1.1's +18.3 and +9.5 ps. The worst hold path was a scan
link inside lane 1 (``dec_data[7]`` to ``t1_side[0]/SI``), which routing
took from +10.1 ps at global route to +8.6 ps. With 12 ps in hand (151421a)
the same outline read +25.5 and +10.0 ps for 171 more cells. Commit 1a1fc96
then froze the outline at release 1.1's core of 1,299 sites by 260 rows,
where the netlist starts at 63.3% instead of 64%, and its layout is the one
of the release run. Its overflow at global route was 28 edges, and the
overflow of the first two runs was not kept. The grt rows of 55ec375 and the
final row of 151421a come from the development build. The rows of 1a1fc96
equal those of the release run of 5863102, whose tile they are, and the
stopped release run of 3932694 signed off the tile of 151421a.

Release 1.4 changes the top alone. Its release run of 599f7a2 built the
tile again from the same RTL, constraints and layout scripts, and every
stage gave the figures of 1a1fc96 above, down to the 28 edges of overflow
at global route, so the table lists its final stage only. The routed
netlist has the sha256 of release 1.3's (``a397619067f91ec2``), and both
pictures of section 3 came out byte for byte as committed. The tile's views
now also give its mean register insertion behind the clock pin (211.9 ps at
SS over 2,167 registers), which the top's clock tree reads. Nothing of the
tile's layout differs.

2 Sign-off runs
===============

The whole sign-off runs of the routed tile are listed below, with their
figures at SS for setup and FF for hold.

========  ============  ============  ==========  =========  ==========================
Layout    Setup (ps)    Hold (ps)     Power (mW)  IR drop    Failed checks
========  ============  ============  ==========  =========  ==========================
bdf4ea2   +13.6         +10.0         9.59        0.83%      bench, coverage, mutants,
                                                             gatesim, structure, power,
                                                             ir, sdc, record
9d769d8   +10.0         +8.6          9.21        0.22%      gatesim, record
9d769d8   +10.0         +8.6          9.21        0.22%      none (SIGNOFF PASS, RTL of
                                                             5c56cc6)
6f2997e   +17.1         +8.1          9.01        0.21%      none (SIGNOFF PASS)
38a6fad   +22.3         +9.6          8.37        0.23%      none (SIGNOFF PASS, limits
                                                             not compared with the
                                                             locked copy)
33bb3d7   +18.3         +9.5          8.41        0.21%      none (SIGNOFF PASS, release
                                                             1.1)
665d7f5   +18.3         +9.5          8.41        0.21%      none (SIGNOFF PASS, release
                                                             1.2, ECO configuration)
3932694   +25.5         +10.0         8.51        not kept   none (SIGNOFF PASS, die of
                                                             5,189 um2, run stopped)
5863102   +18.4         +11.2         8.88        0.20%      none (SIGNOFF PASS, release
                                                             1.3)
599f7a2   +18.4         +11.2         8.88        0.20%      none (SIGNOFF PASS, release
                                                             1.4, tile of release 1.3)
========  ============  ============  ==========  =========  ==========================

The first run's power and drop come from a run of its own, once the
configuration let the testbench build. The records of the clock tree, the
power grid and sign-off give the causes and fixes.

3 Picture
=========

The picture ``aru_tile_final.png`` (``make tile-picture-final``) shows the
north-west corner of the routed tile of the release run of 5863102, over
19.2 x 12.8 um at 20 nm a pixel with the pin
edge at the top. Cells are drawn light grey by their M1 shapes, the signal
wires translucent (M2 red, M3 green, M4 blue, M5 magenta, M6 cyan) and the
M3 and M5 signal pins yellow, while the supply rails and straps, taps, fill,
decaps and vias are left out.

The picture ``aru_tile_spares.png`` (``make tile-picture-spares``) shows the
whole routed tile of the same run at 0.1 um a pixel, with the pin edge at
the top. Cells are drawn grey and the signal wires faint, and the 25 spare
clusters and the spare clock gate (east of the lowest row but one of
clusters) are marked green.
