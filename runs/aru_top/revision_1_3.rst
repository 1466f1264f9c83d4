==========================
aru_top release 1.3 layout
==========================

Release 1.3 lays out the top again from the RTL that carries the vc 3 rule
(commit 55ec375), on the release 1.3 tile of the same build. Die, core,
pins, clocks and targets are those of release 1.1. This record covers the
three layout items that release 1.1 left for a new placement: spare
coverage outside the logic strip, the setup fall on the MBIST write data,
and the global-route miss on a broadcast bit to tile 7.

1 Runs
======

Every run starts from the same synthesized netlist. Run A is commit 55ec375
with the layout scripts of release 1.1, and run F is commit eecea0f. The
trials were laid out beside the main build from a copy of it, each with one
change against run A, run F or trial 4, and were not committed. The stage figures
are given below, at SS for setup and at FF for hold, on estimated wires.
Edges are those over the adjusted capacity after the route hook's repair.

=========  ==============================  ======  ======  ========  ========  =======  =====  ======
Run        Change                          Place   CTS     GRT WNS   GRT TNS   GRT      Edges  Cells
                                           (ps)    (ps)    (ps)      (ps)      hold
=========  ==============================  ======  ======  ========  ========  =======  =====  ======
33bb3d7    release 1.1                     +31.5   +18.2   -17.2     -34.1     +10.2    2,020  51,644
A          release 1.1 scripts, new RTL    +48.1   +18.2   -5.3      -13.7     +10.0    3,968  52,047
Trial 1    A, tap drivers left as built            +14.3   -17.4     -35.1     +10.0    2,574  51,939
Trial 2    A, no cluster in the gaps               +30.2   -8.5      -8.5      +10.1    4,044  51,234
Trial 3    A, SRAM taps by arrival                 +14.7   -6.4      -12.1     +10.0    4,647  51,918
F          6ea8497 and eecea0f             +49.4   +24.1   +3.5      0.0       +9.8     5,539  53,055
Trial 4    F, slot registers guided                +53.6   -21.6     -34.2     +10.0    5,591  53,220
Trial 5    trial 4, decision ports guided          +13.1   -22.3     -119.9    +9.9     5,741
=========  ==============================  ======  ======  ========  ========  =======  =====  ======

Trials 1 and 3 keep the placement of run A and lay out the tree and the
global route again. The others start at the floorplan. No trial wrote the
placement report, so their placed slack is not given. Runs A and F were
taken through detailed routing with no router violation, and read at
sign-off with ``--only slack``, as given below.

=========  ==========  =========  =====================================================
Run        Setup (ps)  Hold (ps)  Worst setup path
=========  ==========  =========  =====================================================
33bb3d7    +28.3       +7.6       ``u_control.u_mbist.data_q`` to lane 9 ``wd_in[25]``
A          +47.9       +8.6       ``u_control.u_mbist.active_q`` to lane 1 ``wd_in[51]``
F          +62.0       +9.0       ``scan_en`` to ``u_control.u_ahb.low_q[20]``
=========  ==========  =========  =====================================================

2 Spare coverage
================

In run A, 1,651 of the 2,289 registers outside the strip and the SRAM gaps
lay farther than 30 um from a cluster, up to 73.7 um
(``u_load_merge.g_slot[6].g_stage[16].u_delay.q[4]`` in the upper
pin-access band). They stand in the two pin-access bands and in the
stretches of the SRAM bands between the pairs and west of pair 0.

Commit 6ea8497 adds a row of eight clusters along the middle of each
pin-access band and two clusters side by side at mid-height in each stretch
of an SRAM band that is wider than an SRAM (four stretches a band). With
the 22 strip clusters and the 8 gap clusters that is 62 clusters of 14
cells. On the rows of release 1.1 every row of the core but the tile
channels then lies within 29 um of a cluster. The spare report now holds
the other class to the 30 um limit too, and lists every register beyond
it. The report of run F is given below.

======  =========  =============  ================================================
Area    Registers  Largest (um)   Farthest register
======  =========  =============  ================================================
strip   5,017      27.70          ``u_control.u_counters.g_counter[10].value[0]``
gap     244        25.70          ``u_load_merge.g_slot[0].g_stage[15].u_delay.q[5]``
other   2,403      27.59          ``u_control.u_counters.g_counter[5].value[3]``
======  =========  =============  ================================================

Its lines read::

  PASS spare_report_top_counts: 62 clusters (plan 30), 868 cells (plan 420)
  PASS spare_report_top_distance: largest distance strip 27.70 um over 5017 registers; gap 25.70 um over 244 registers; other 27.59 um over 2403 registers (limit 30.0 um on strip and gap and other)

The bad case still fails on ``spare_12_nand0``, and the tile's 25 clusters
are unchanged, since its floorplan came out byte for byte as before. The
tile channels get no cluster, because they are kept plain. Their far ends
lie about 100 um from a cluster, and no register stands in them in run F.
A register placed there would fail the report.

3 Setup on the MBIST write data
===============================

3.1 Paths
---------

The table write data and the MBIST data meet in one AO21 a bit, whose
output reaches the same data pin of all 16 SRAMs. In release 1.1 the worst
path ran from ``u_control.u_mbist.data_q`` to lane 9, the far west pair of
the lower band. The SRAM was clocked 47 ps before the register, and five
delay buffers of hold repair (175 ps) stood on the shared net ahead of its
split. The sign-off report of release 1.1 gives::

     3    2.2620    0.0357    0.0590    0.4357 ^ u_control.u_mbist.data_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     2    4.4456    0.0347    0.0574    0.5764 v _28389_/Y (AO21x2_ASAP7_75t_R)
     1    0.5613    0.0117    0.0488    0.6901 v hold33985/Y (BUFx2_ASAP7_75t_R)
     1    0.5839    0.0107    0.0286    0.7187 v hold33986/Y (BUFx2_ASAP7_75t_R)
     1    0.5469    0.0105    0.0281    0.7468 v hold48658/Y (BUFx2_ASAP7_75t_R)
     1    0.6680    0.0152    0.0392    0.7859 v hold48659/Y (BUFx4_ASAP7_75t_R)
     1    0.6974    0.0112    0.0303    0.8163 v hold50275/Y (BUFx2_ASAP7_75t_R)
                    0.0486    0.0155    1.0809 v g_lane[9].u_table_ram.u_ram/wd_in[25] (fakeram_256x64)
                                        0.0283   slack (MET)

Run A has eight such buffers on its worst path, to lane 1.

3.2 Trials
----------

Each trial was judged at the global route by the worst MBIST path to any
SRAM pin, read in a session that loads the stage's routes. The spread of
the SRAM clock arrivals at SS after the tree is given beside it.

=========  ===================  ===========================================  ===============
Run        Worst MBIST (ps)     Path                                         SRAM clocks
                                                                             (ps)
=========  ===================  ===========================================  ===============
A          -3.3                 ``active_q`` to lane 1 ``wd_in[51]``         391.2 to 439.0
Trial 1    -22.9                ``active_q`` to lane 8 ``wd_in[14]``         395.2 to 439.0
Trial 2    +20.7                ``data_q`` to lane 9 ``wd_in[18]``           411.6 to 447.6
Trial 3    +4.1                 ``active_q`` to lane 8 ``wd_in[39]``         393.4 to 433.5
F          +22.8                ``active_q`` to lane 0 ``wd_in[4]``          399.8 to 433.1
Trial 4    +26.4                ``active_q`` to lane 1 ``addr_in[4]``        420.5 to 443.5
Trial 5    -21.8                ``active_q`` to lane 0 ``wd_in[58]``         407.3 to 465.1
=========  ===================  ===========================================  ===============

Trial 1 leaves the drivers of the SRAM clock taps at the tree builder's
size. On the same placement the worst path fell by 19.6 ps, so the larger
drivers are not the cause. Trial 2 takes the cluster out of each gap, and
its worst path rose by 24.0 ps, on a placement that differs everywhere.
That is about the swing of trial 1, which changed the tree alone.

3.3 Cause
---------

The paths show one mechanism in every run. Hold repair at the clock tree
stage, on placed wires, puts its delay buffers on the shared write data
ahead of the split, where one chain serves the SRAMs of the eastern pairs.
Those SRAMs are clocked last, up to 50 ps after the top's registers, and
lie next to the controller. The western pairs then carry the same chain on
paths that are long already. Ordered by the spread of the SRAM clocks,
the runs give their worst paths in the same order but for trial 1. At the
global route the MBIST hold slack at FF is 24 to 34 ps in every run, well
above the 10 ps that repair keeps, so the chains are longer than the routed
wires need.

The SRAM taps took the nearest leaf of the register tree, whatever its
arrival. Both suspects act on the spread: larger tap drivers move the SRAM
clocks, and the gap cluster moves the buffers in front of the pins. Neither
is the cause alone.

3.4 Fix
-------

Commit eecea0f clocks each SRAM from the leaf within 60 um whose registers
are clocked nearest the mean of the top's registers, and from the nearest
leaf where none is in reach. On the placement of run A (trial 3) this took
the spread from 47.8 to 40.1 ps and the worst path from -3.3 to +4.1 ps.
Commit 6ea8497 also moves the gap cluster level with the SRAMs' read data
outputs, out of the rows in front of the write data and address pins. That
move was not tried alone, since trial 2 took the cluster out instead.

In run F the worst MBIST path at sign-off runs from ``active_q`` to lane 8
``wd_in[27]`` with two hold buffers, at +67.5 ps. The top's setup at
sign-off is +62.0 ps, on ``scan_en`` to the AHB slave's registers, against
+28.3 ps in release 1.1 and +35.9 ps in release 1.0.1.

4 Global-route miss on the broadcast
====================================

4.1 Cause
---------

The -17.2 ps path of release 1.1 starts at the new slot of lane 0. Its
register stood at (65.5, 252.7) um, in the north-west pin-access band
beside tile 0, whose decision it takes. From there the broadcast bit runs
down the west end of the die and along the lower pin-access band to tile 7,
about 400 um of wire in three long segments. The register is also clocked
through the slot's own gate (ICGx2, 40.8 ps), about 35 ps after the mean of
the top's registers. The global route report of release 1.1 gives the long
segments, whose drivers stand at x = 56.5, 127.1, 181.7 and 239.0 um along
the lower band::

                      424.6  424.6   clock network delay (propagated)
     1   44.7   16.1   43.4  679.6 v load_slew29278/Y (BUFx12f_ASAP7_75t_SL)
     2   39.3   35.0  160.4  840.0 v rebuffer13879/Y (BUFx12f_ASAP7_75t_SL)
     2   27.6   48.0  114.6  954.6 v max_length31183/Y (BUFx6f_ASAP7_75t_SL)
     1   21.3   22.7   81.1 1035.7 v rebuffer13881/Y (BUFx12f_ASAP7_75t_SL)
                             -17.2   slack (VIOLATED)

The placer draws the new and retire slots towards the decision pins and the
retire line, which it spreads over the west of the strip. In run F the new
slot registers stand 100 um from the spine centre on average and up to
187 um, and lane 0's slot again stands at about (64, 252) um.

4.2 Trials and result
---------------------

Trial 4 guides the new slots, the retire slots and the valid line into an
80 x 40 um box at the spine centre. The slot registers then stood at most
59 um from the centre, and the worst path to tile 7 rose from +33.4 to
+72.6 ps. The decision port registers of lanes 14 and 15 followed the
slots east, so their outputs at the west edge missed by 21.6 ps. Trial 5
also guided the decision ports to the west edge, and the global route then
missed by 22.3 ps on the MBIST write data, with an SRAM clock spread of
57.8 ps. Neither guide was kept.

Run F meets setup at the global route by +3.5 ps, on the decision port of
lane 2 to ``dec_data[38]``, and the path from lane 0's new slot to tile 7
has +33.4 ps. The pending row of the global route can go on these figures,
but its cause stays in the layout. The margin of the slot paths depends on
where the router and repair put the long segments.

5 Margins against release 1.1
=============================

The sign-off margins of run F are compared with release 1.1 below, in ps.

========  =======  ======  =============  ===============  ======
Mode      Corner   Check   Release 1.1    Run F (eecea0f)  Change
========  =======  ======  =============  ===============  ======
func      SS       setup   +28.3          +62.0            +33.7
func      SS       hold    +19.1          +15.1            -4.0
func      FF       setup   +188.8         +216.9           +28.1
func      FF       hold    +7.6           +9.0             +1.4
shift     SS       setup   +2,280.7       +2,281.5         +0.8
shift     SS       hold    +19.1          +15.1            -4.0
shift     FF       setup   +2,386.1       +2,386.9         +0.8
shift     FF       hold    +7.6           +9.0             +1.4
========  =======  ======  =============  ===============  ======

The hold margin at SS fell by 4.0 ps in both modes. Its path is a scan link
with no buffer, from ``g_lane[3].u_decision_port.u_data.q[0]`` to the scan
input of ``u_load_merge.g_line[1].valid[11]``, whose clock comes through
the line's gate 48 ps after the launching register's. The chains are
stitched by location, so the new placement made these two neighbours. Hold
binds at FF, where the worst hold is +9.0 ps, on another scan link from
``u_load_merge.g_state_port[3].depth_q[0]`` to
``u_control.u_core.table_ce_q[14]``.

Flat timing across both levels (``make flat-timing``) was run on run F's
sign-off netlist and parasitics, with the tile's netlist and the flow's one
extraction of the tile for both corners, so its figures are estimates. It
gave the figures below, in ps.

=========================  =============  ===============  ======
Check                      Release 1.1    Run F (eecea0f)  Change
=========================  =============  ===============  ======
flat setup, SS func        +3.1           +15.0            +11.9
flat hold, FF func         +7.6           +6.1             -1.5
=========================  =============  ===============  ======

The worst flat setup path now lies inside tile 1, in lane 0's T2 to T3
stage, and ``scan_en`` to the AHB slave's registers no longer limits it.
The worst flat hold path is new. It runs from ``spare_37_flop0``, a spare
flop of the lower pin-access band at the end of chain 32, through its
output buffer to ``scan_out[32]``. The spare clock gate's branch clocks the
flop 59 ps before the tile register that the port's budget refers to.

6 Release layout
================

The trials above ran on a tile whose outline had been sized from its own
netlist, as in earlier releases. The netlist with the vc 3 rule is 1%
smaller, so the tile's die shrank from 5,232 to 5,189 um2 and the top's
from 327.4 x 332.1 to 326.1 x 331.6 um. Commit 1a1fc96 freezes the tile's
core at release 1.1's 1,299 sites by 260 rows, and the top's die follows
it back to release 1.1's. Two more changes came from the runs on the way
to the release.

* In the first layout with the new tile views (151421a) the global route
  missed by 42.6 ps, on a decision bit from tile 2 through a chain of
  BUFx2 repeaters to its port register. The repair had met that path, but
  its 1,965 hold buffers and the legalisation after it moved the routes.
  Commit 1a29b35 repairs setup once more on the routes as they then stand,
  and the global route met by +17.7 ps.
* On the frozen outline (1a1fc96) the worst path at sign-off became the
  32-bit increment of an event counter (``g_counter[31].value[1]`` to
  ``value[31]``, 22 levels of logic), at +29.3 ps, with an SRAM's read data
  to the AHB read register at +31.4 ps. Both lie inside the top and were at
  +21 ps in the layout's final stage, because the repair keeps only 10 ps
  in hand and leakage recovery keeps every path above the worst. Commit
  5863102 keeps 30 ps in hand. On the same layout the final stage then read
  +67.4 ps and sign-off +74.4 ps (``--only slack``), with hold +6.5 ps at
  FF on ``ahb_hwdata[31]`` to ``u_control.u_ahb.stage_low[31]``.

The figures of the release run of 5863102 against release 1.1 are listed
below, setup at SS and hold at FF in the functional mode.

=================================  =============  =============  ========
Figure                             Release 1.1    Release 1.3    Change
=================================  =============  =============  ========
Top setup, sign-off                +28.3 ps       +74.4 ps       +46.1
Top hold, sign-off                 +7.6 ps        +6.5 ps        -1.1
Top global route, setup            -17.2 ps       +37.0 ps       +54.2
Tile setup, sign-off               +18.3 ps       +18.4 ps       +0.1
Tile hold, sign-off                +9.5 ps        +11.2 ps       +1.7
Flat setup, SS func                +3.1 ps        +18.3 ps       +15.2
Flat hold, FF func                 +7.6 ps        +0.5 ps        -7.1
Top register to nearest cluster    69.9 um        27.8 um        -42.1
Top drop, VDD                      1.49%          1.71%          +0.22
=================================  =============  =============  ========

The top's hold fell by 1.1 ps, on the input ``ahb_hwdata[31]`` to
``u_control.u_ahb.stage_low[31]`` at FF, whose input budget starts at the
mean clock arrival of the top's registers. Flat hold fell by 7.1 ps, on
``spare_37_flop0``, the spare flop at the end of scan chain 32, through its
output buffer to ``scan_out[32]``. That flop is clocked through the spare
clock gate's own branch at 193.8 ps, while the flat check refers the port's
output delay to an SRAM clock pin at 260.4 ps, about 37 ps after the
reference that sign-off takes (record of the scan enable tree, section 1).
Sign-off reads the top's output hold on the scan outputs with more margin.
The chain's order comes from the stitch by location, which made the spare
flop the last of chain 32 in this placement as in run F (+6.1 ps there).
No buffer was added for it, since the check passes and the port carries
data only in shift. The drop of the top rose with the cells that the larger
repair sized up, and stays under its share of 1.8%.

7 Not checked
=============

The following was not run or not settled here:

* Each trial is one placement. Trial 1 showed that a change of the tree
  alone moves the worst MBIST path by about 20 ps, so a single trial
  cannot rank changes that differ by less.
* Sign-off was run with ``--only slack`` on runs A and F. The clock
  checks, the early check of the placed DEF and the rest of sign-off were
  not run.
* The floorplan check and the spare report planned 30 clusters at the
  gap's middle height when run F was laid out. Commit 5fbbc71 gives both
  the plan of 62 clusters, and both pass on the release layout.
* Equivalence, scan shift, power and the rest of sign-off were not run on
  the trials. The release run of 5863102 ran them on the release layout.
