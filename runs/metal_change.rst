================================
Metal-only change of release 1.2
================================

Release 1.2 treats a header on vc 3 as a detour header (interface
specification, section 4.4). The change is made on release 1.1's routed
tile with six of its spares, on the metal and via layers alone, and the top
keeps its whole layout (specification, section 15). This record gives the
change as the ECO stage made it, the wiring that it touched, the slack of the
new paths, the sign-off of both levels and the checks that were run on the
changed design. Its figures come from the release run of 665d7f5 (``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone), which took 143 minutes.

1 Rebuilt base
==============

The ECO starts from release 1.1's final tile database as the frozen flow
rebuilds it. ``make base-digest`` compares the rebuilt final DEF and GDS of
both levels with the digests of release 1.1's release run of 33bb3d7, which
``runs/release_1.1_layout.sha256`` holds. A GDS is digested with the dates
of its library and structure headers set to zero, because the stream
writer stamps the time of writing there: two builds of the same layout
differ in 1,434 bytes of the tile's GDS, all of them dates. The hand-off
``MANIFEST`` of release 1.1 gives the raw sha256 of each GDS, so a rebuild
can never match it, and it gives no DEF. Its GDS digests were checked
against the build of that release run, which still stood on the machine,
and the committed digests were taken from the same build.

The rebuilt layouts of the release run gave the lines below::

  9445cc44c8c768e6b6e5b0d946a9a345d4677d9b6ffe6e3a6d9169baa3f17bf5  aru_tile.def  build/flow/aru_tile/final/aru_tile.def
  17c9ff4e4491adbbac9fafa16146ba085219c5113eafd7df43d7db4ca3fe0cb6  aru_tile.gds  build/flow/aru_tile/final/aru_tile.gds
  9d67b534d4b611361b8d8c70882ce75d5f63f1560788999846345d1c7c6f90a0  aru_top.def  build/flow/aru_top/final/aru_top.def
  5163f66981ac206a58daf9dbaa16cba9d5c6c0e491a873a61412c991232c4745  aru_top.gds  build/flow/aru_top/final/aru_top.gds
  PASS layout_digest: aru_tile.def equals the committed digest
  PASS layout_digest: aru_tile.gds equals the committed digest
  PASS layout_digest: aru_top.def equals the committed digest
  PASS layout_digest: aru_top.gds equals the committed digest

2 The change
============

``flow/aru_tile/eco.tcl`` reads the final tile database. For each lane it
finds by query the QN nets of the ``t3_detour`` and ``t3_vc`` registers and
the loads of the detour net that are not on the scan chain (a scan input, or
a hold buffer whose loads are all scan inputs). It takes two NOR2 and an
inverter from the nearest cluster that still has them, moves their inputs
off the cluster's tie-low net, wires them and moves the loads to the new
net. It writes the list of the spares that it took and of the nets that it
changed. The report of the stage follows::

  ECO on aru_tile.odb: vc 3 headers are routed as detours

  lane 0: cluster 24, 3.5 um from the lane's registers and loads
    spare_24_nor0 (NOR2xp33_ASAP7_75t_R) A _00057_ B _00058_ Y eco_lane0_vc3
    spare_24_inv0 (INVx1_ASAP7_75t_R) A _02139_ Y eco_lane0_detour
    spare_24_nor1 (NOR2xp33_ASAP7_75t_R) A eco_lane0_detour B eco_lane0_vc3 Y eco_lane0_as_detour_n
    loads moved from _02139_ (g_lane[0].u_lane.t3_detour QN): _31327_/A

  lane 1: cluster 19, 10.9 um from the lane's registers and loads
    spare_19_nor0 (NOR2xp33_ASAP7_75t_R) A _00089_ B _00090_ Y eco_lane1_vc3
    spare_19_inv0 (INVx1_ASAP7_75t_R) A _02142_ Y eco_lane1_detour
    spare_19_nor1 (NOR2xp33_ASAP7_75t_R) A eco_lane1_detour B eco_lane1_vc3 Y eco_lane1_as_detour_n
    loads moved from _02142_ (g_lane[1].u_lane.t3_detour QN): _31366_/A

  changed nets (14): _02139_, _00057_, _00058_, eco_lane0_vc3, eco_lane0_detour, eco_lane0_as_detour_n, spare_24_low, _02142_, _00089_, _00090_, eco_lane1_vc3, eco_lane1_detour, eco_lane1_as_detour_n, spare_19_low
  spares taken (6): spare_24_nor0, spare_24_inv0, spare_24_nor1, spare_19_nor0, spare_19_inv0, spare_19_nor1

Each lane's detour net had one functional load, the inverter that feeds
the choice. The change adds, removes, moves and resizes no cell.

3 Routing
=========

Only the changed nets are routed. ``flow/aru_tile/eco_route.tcl`` reads the
patched DEF in a scratch session, makes every other net a special net with
its wire shapes and vias as special wiring (31,074 nets and 541,114 shapes),
and routes the 14 changed nets on M2 to M4. The router left no violation
and found no antenna fault. ``flow/aru_tile/eco_final.tcl`` then encodes the
routed wiring of those nets into the patched database, path by path, and
the DEF written from it must equal the splice of the same entries into the
patched DEF (``flow/eco_splice.py``); the two were equal byte for byte.
Filler placement added no cell. The flow's final report and GDS then ran on
that database in a variant of their own. The whole stage takes about half a
minute.

``flow/eco_layers.py`` compares the wiring of the final DEF with release
1.1's. It lists each changed net with its length by layer, and fails if any
other net changed::

  wiring of build/flow/aru_tile_eco/final/aru_tile.def against build/flow/aru_tile/final/aru_tile.def

  net                               um  layers
  _00057_                         9.86  M2 1.30 M3 7.45 M4 1.12
  _00058_                        10.01  M2 1.71 M3 4.81 M4 3.49
  _00089_                        13.96  M2 1.40 M3 7.81 M4 4.75
  _00090_                        11.92  M2 1.22 M3 7.56 M4 3.13
  _02139_                         6.77  M2 0.72 M3 3.71 M4 2.34
  _02142_                        19.57  M2 1.87 M3 11.11 M4 6.59
  eco_lane0_as_detour_n           4.14  M2 0.70 M3 3.44  (new net)
  eco_lane0_detour                2.81  M2 2.81  (new net)
  eco_lane0_vc3                   2.48  M2 2.48  (new net)
  eco_lane1_as_detour_n          11.12  M2 4.37 M3 6.75  (new net)
  eco_lane1_detour                2.81  M2 2.81  (new net)
  eco_lane1_vc3                   2.48  M2 2.48  (new net)
  spare_19_low                    3.96  M2 3.71 M3 0.25
  spare_24_low                    3.91  M2 3.44 M3 0.11 M4 0.36

  layer   removed    added  shapes (paths and vias)
  M1           56       62
  V1           56       62
  M2          132      177
  V2           14       42
  M3           37      133
  V3            8       42
  M4           19       65
  V4            4        0
  M5            6        0
  metal layers without a changed shape: M6 M7 M8 M9
  PASS eco_layers: 14 nets changed, exactly the ECO's

M6 to M9 keep every shape. M5 loses the one segment of lane 0's
``t3_vc[0]`` QN net (``_00057_``), which release 1.1 ran up to M5 over
3.7 um, and its V4 vias. It was routed again below M5, because a routed
net's wiring cannot be kept in part: the router takes the whole net.

4 Timing of the new paths
=========================

``make tile-eco-timing`` reports the worst path from each lane's
``t3_detour`` and ``t3_vc`` registers, and through each new gate, on
release 1.1's tile and on the changed one, with the flow's extraction, for
setup at SS and hold at FF::

  before the change
  lane  path       setup_ps_SS  setup_end                               hold_ps_FF  hold_end
  0     t3_detour  378.3        g_lane[0].u_lane.dec_data[3]$_DFF_P_/D  12.4        g_lane[1].u_lane.t1_side[1]$_DFF_P_/SI
  0     t3_vc      565.1        g_lane[0].u_lane.dec_data[7]$_DFF_P_/D  18.8        g_lane[0].u_lane.t2_vc[1]$_DFF_P_/SI
  1     t3_detour  446.1        g_lane[1].u_lane.dec_data[3]$_DFF_P_/D  26.8        g_lane[1].u_lane.t1_slot_valid[7]$_DFF_P_/SI
  1     t3_vc      593.7        g_lane[1].u_lane.dec_data[7]$_DFF_P_/D  20.5        g_lane[1].u_lane.t1_side[0]$_DFF_P_/SI

  after the change
  lane  path                   setup_ps_SS  setup_end                               hold_ps_FF  hold_end
  0     t3_detour              306.4        g_lane[0].u_lane.dec_data[3]$_DFF_P_/D  16.7        g_lane[1].u_lane.t1_side[1]$_DFF_P_/SI
  0     t3_vc                  260.3        g_lane[0].u_lane.dec_data[3]$_DFF_P_/D  23.3        g_lane[0].u_lane.t2_vc[1]$_DFF_P_/SI
  0     through spare_24_nor0  260.3        g_lane[0].u_lane.dec_data[3]$_DFF_P_/D  121.9       g_lane[0].u_lane.dec_data[9]$_DFF_P_/D
  0     through spare_24_inv0  306.4        g_lane[0].u_lane.dec_data[3]$_DFF_P_/D  108.8       g_lane[0].u_lane.dec_data[9]$_DFF_P_/D
  0     through spare_24_nor1  260.3        g_lane[0].u_lane.dec_data[3]$_DFF_P_/D  108.8       g_lane[0].u_lane.dec_data[9]$_DFF_P_/D
  1     t3_detour              319.7        g_lane[1].u_lane.dec_data[3]$_DFF_P_/D  38.1        g_lane[1].u_lane.t1_slot_valid[7]$_DFF_P_/SI
  1     t3_vc                  270.8        g_lane[1].u_lane.dec_data[3]$_DFF_P_/D  29.4        g_lane[1].u_lane.t1_side[0]$_DFF_P_/SI
  1     through spare_19_nor0  270.8        g_lane[1].u_lane.dec_data[3]$_DFF_P_/D  129.5       g_lane[1].u_lane.dec_data[9]$_DFF_P_/D
  1     through spare_19_inv0  319.7        g_lane[1].u_lane.dec_data[3]$_DFF_P_/D  120.1       g_lane[1].u_lane.dec_data[9]$_DFF_P_/D
  1     through spare_19_nor1  270.8        g_lane[1].u_lane.dec_data[3]$_DFF_P_/D  120.1       g_lane[1].u_lane.dec_data[9]$_DFF_P_/D

The new paths run from the T3 registers through two xp33 gates into the
choice, and keep over 260 ps of setup slack. Hold from these registers is
set by the scan inputs that follow them, and rose by 4 to 11 ps as their
rerouted QN nets grew longer.

5 Sign-off
==========

Both levels ran their ECO configurations, and the base configurations were
not run. The margins before (release 1.1, release run of 33bb3d7) and after
are given below.

==============================  ================  ================
Figure                          Release 1.1       Release 1.2
==============================  ================  ================
Tile setup at SS                +18.3 ps          +18.3 ps
Tile hold at FF                 +9.5 ps           +9.5 ps
Top setup at SS                 +28.3 ps          +28.3 ps
Top hold at FF                  +7.6 ps           +7.6 ps
Tile full-load window           8.41 mW           8.41 mW
Top full-load window            156.6 mW          156.5 mW
Top drop, VDD and VSS           1.52%             1.49%, 1.52%
Tile verdict                    SIGNOFF PASS      SIGNOFF PASS (28)
Top verdict                     SIGNOFF PASS      SIGNOFF OPEN (28 passed)
==============================  ================  ================

No margin moved, since no path at either level's worst changed. The tile's
run is given in the tile's sign-off record (section 9), and the top's in
the top's (section 8). The top's configuration is open on two checks alone:
its frozen check refuses a start that equals the final layout, which a top
that keeps its whole layout is, and the goals on cells added, cells moved
and nets routed again are figures of that check. Both are 'tool:' rows of
``signoff/pending``, and ``make top-eco``, which fails unless the top's
final DEF equals release 1.1's byte for byte, stands in.

The mutant draws of the patched RTL differ from release 1.1's. The tile
caught 30 of 30 and 20 of 20, with mutants 92, 101 and 111 on the new
term's use in ``routed``, all caught by ``pick``. The top caught 29 of 30
and 17 of 20, with mutant 91 on the same term, caught by ``partial``. Its
survivors 25, 90, 92 and 93 are the four in-flight count clock gates of
release 1.1's survivors, each opening in extra cycles, and the project's
``gate_enables`` check fails on each of them (``tests/cases/gate_bad``).
No mutant was drawn on the assignment of ``as_detour`` itself or its use in
``take_nonmin``.

6 Own checks on the changed design
==================================

Every own check of release 1.1 ran on the changed design in the release
run: the changed tile's netlist and parasitics, the kept top's, the patched
RTL and the patched bench with its regenerated cases. Their results are
listed below against release 1.1's.

==================================  ================================  ================================
Check                               Release 1.1 (33bb3d7)             Release 1.2 (665d7f5)
==================================  ================================  ================================
Flat setup, SS func                 +3.1 ps                           +3.1 ps
Flat hold, FF func and shift        +7.6 ps                           +7.6 ps
Clock insertion                     446.0 ps                          446.0 ps
SLVT share                          14.1%                             14.1%
IR maps, VDD and VSS                1.69%, 1.73%                      1.69%, 1.73%
Scan shift, tile and top            pass, 2,192 and 25,143 flops      pass, 2,192 and 25,143 flops
Four-state, RTL, tile and top       pass                              pass
MBIST and TAP on the netlists       pass, four starts                 pass, four starts
SRAM enable duty                    pass                              pass
Power, block full load              102.68 mW                         102.54 mW
Partial and idle, block             46.1%, 13.6%                      46.1%, 13.6%
Partial and idle, tile 0            43.1%, 13.2%                      43.0%, 13.2%
Partial and idle, eight tiles       43.5%, 13.3%                      43.4%, 13.3%
Spare report                        pass                              pass, 6 taken; taken-bad fails
Floorplan and scan check            pass                              pass on the final DEFs
Equivalence with the RTL            tile and top proved               tile and top proved (patched
                                                                      RTL); tile differs from 1.1's
Clock gate enables                  pass                              pass, 59,830,848 gate-cycles
==================================  ================================  ================================

The partial-load ratio still misses, as listed in ``signoff/pending``, and
its figures moved by 0.1 point at most. The power change comes from the
patched cases, not from the six gates: the vc 3 headers of the workload now
take minimal decisions, so the decisions and the in-flight counts differ,
and the block's full-load power fell by 0.14 mW. The tile's full-load
window stays at 8.51 mW.

The clock gate enable check of the patched RTL failed at its start in the
release run, because the patched copy holds no ``checks/`` folder and
``tb/bench.mk`` named the script by a relative path. Commit 8bdcb0d passes
the main tree's script instead, and the check and its bad enables, and the
patched bench on release 1.1's RTL, then ran in a clean clone of that commit
(``make bench-gates-eco eco-bench-unpatched``), with the results above; on release 1.1's RTL the ``pick`` run failed on 32
decisions of ``pick_vc3``, every one a header on vc 3 without detour, in all
16 lanes, for example::

  CHECK FAILED at 4653.765 ns, core cycle 5587: playback of pick_vc3, cycle 13 lane 3,
    header group 73 detour 0 vc 3: decision f1d3 (port 19 class 1 vc 3 no_route 0 tag 60),
    the model expects f183 (port 3 class 0 vc 3 no_route 0 tag 60)
  CHECK FAILED at 4653.765 ns, core cycle 5587: playback of pick_vc3, cycle 13 lane 11,
    header group 98 detour 0 vc 3: decision edfb (port 59 class 1 vc 3 no_route 0 tag 59),
    the model expects ef80 (port 0 class 0 vc 3 no_route 1 tag 59)

The first is a vc 3 header that release 1.1 sends non-minimal with a minimal
candidate at hand, and the second one that it sends non-minimal with no
minimal candidate, where release 1.2 gives a no-route decision. The release run therefore exits 1 for that step and for
the power check's partial-load ratio, and for nothing else.

7 What was not done
===================

* The top's frozen check and its goals on cells added, cells moved and
  nets routed again did not run ('tool:' rows, section 5). The byte
  comparison of the top's DEF with release 1.1's stands in.
* M5 of the tile changed (one segment and its V4 vias, section 3). A route
  that kept the net's old wiring and added a branch was not tried, since
  the router takes a changed net whole.
* In the release run, the clock gate enable check of the patched RTL
  failed at its start, because the copy lacked the check's script. The fix
  (commit 8bdcb0d) names the main tree's script, and the check and the
  patched bench on release 1.1's RTL then ran in a clean clone of 8bdcb0d
  (section 6).
* No mutant was drawn on ``as_detour``'s assignment or on its use in
  ``take_nonmin``; the bench case ``pick_vc3`` fails on release 1.1's RTL
  in all 16 lanes, which covers both uses.
* The design descriptions of the ECO configurations name release 1.1's
  model file (``model/aru_model.py``), not the patched copy's; the bench
  reads the cases that the patched model wrote.
* The power breakdown by unit was not run again; the change adds 12 gate
  inputs and six driven nets to the tile.
