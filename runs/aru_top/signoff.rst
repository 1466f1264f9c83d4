================
aru_top sign-off
================

1 First run
===========

The first whole sign-off of the routed top (layout of commit c7408ca) passed
27 checks, timing among them (setup +59.1 ps at SS, hold +7.9 ps at FF), and
failed three. The static drop was 6.7% on VDD and 19% on VSS against the
top's 1.8%, which the power grid record deals with. The record check found
no row of the top among the project's run figures. The levels check found
the tile's own run out of date, as below. Before the run, a trial of the
structure and crossing checks had refused the netlist, because the clock
trunk's cells and nets shared their names, and had listed the crossings
and unread inputs that the configuration now names.

2 Last run
==========

The last run (layout of commit 82ea91a, with the M8 and M9 straps of both
rails, and the row of the pending list) ends as follows::

  PASS  slack        36 of 36 items passed, 428 s
  PASS  ir           2 of 2 items passed, 837 s
  PASS  clocks       22 of 22 items passed, 941 s
  PASS  drc          3 of 3 items passed, 1193 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail aru_tile: build/signoff/aru_tile/report.json says OPEN, but changed since: rtl/aru_core_regs.sv
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN aru_top (not signed off): 28 passed; open: levels; not applicable: frozen,
          antenna, rebuilt, faults, record

A run before it, without the pending row, gave the same figures and ended
FAIL on levels alone. The main figures are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, SS                 +11.0 ps (shift mode +2.31 ns)
Hold slack, FF                  +7.5 ps
Mean clock arrival, SS          342 ps (core_clk), 169 ps (fab_clk)
Register skew, SS               47.9 ps, port registers 37.0 ps
Clock slew at the registers     29.4 ps at TT (at most 60)
Power, full-load window         168.6 mW, 129.6 mW of it in the macros
Static drop                     1.60% on VDD, 1.57% on VSS (at most 1.8%)
Router and deck violations      0 and 0
Cells, cell area                52,135, 7,813 um2
Die                             322.4 x 329.4 um
Wire                            1.60 m, 842,312 vias
==============================  ==========================================

The register skew includes the clock gates' branches, and the port
registers stand within 37 ps of their mean against the 41.7 ps that the
kit's rule allows at 833 ps.

3 Signed-off run
================

The run on the layout of commit 6f2997e (the tiles' gated load copy and
counts, scan_en timed against core_clk alone, the tile's views from its own
signed-off run) ran with ``--record`` and signs the top off::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 1694 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS aru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, SS                 +31.9 ps (shift mode +2.25 ns)
Hold slack, FF                  +6.6 ps
Mean clock arrival, SS          360 ps (core_clk), 132 ps (fab_clk)
Register skew, SS               36.7 ps, port registers 25.6 ps
Clock slew at the registers     25.5 ps at TT (at most 60)
Power, full-load window         165.5 mW, macros included
Static drop                     1.62% on VDD, 1.64% on VSS (at most 1.8%)
Cells, cell area                52,387, 7,794 um2
Die                             327.4 x 332.1 um (108,730 um2)
==============================  ==========================================

4 Release runs
==============

The release build (``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone) laid the top out twice. Its layout has the clock trees of smaller
buffers and 25 um clusters, the gates of the update bits and of the retire
lines' valid bits, and the leakage recovery after routing. Its static drop
is fed at the 162 points of each rail that lie on the bumps of the present
die. The run of 6f2997e was still fed at the points of an earlier die,
which missed the bumps by 1.35 um.

The first top (commit 38a6fad) failed LVS at the tiles' pins, and the run
was stopped there::

  FAIL  lvs          5 of 7 items passed, 1492 s
          fail shorts: 96 shorts: net10474 to net10480, net8867 to net8880, ... and 91 more
          fail opens: 6320 of 54066 nets open: ... _08716_ (g_tile[0].u_tile/dec_data[25]
          on M5 at 70.092 258.708 um does not reach _31900_/A) ... and 6315 more

The top had taken the tile's views as order-only prerequisites, so the
build folder kept the LEF and Liberty of the tile with the valid-bit gates
from an earlier run while the tile itself was built again. That LEF is
72.198 um wide against the new tile's 72.306 um. The top routed to its pin
places and merged the new tile's GDS. Of the 1,119 pins of a tile, 220
overlap their own shape in the new layout, 71 overlap another pin and 828
overlap none. Commit bc1564c makes the top ask the tile's targets for its
views every time, and the second top was laid out on views that match the
tile in outline and in every pin.

The run on the second top (commit bc1564c) was killed when the machine ran
out of memory while the routing and DRC checks ran. It ends as follows::

  FAIL  electrical   11 of 13 items passed, 668 s
          fail slew/func/SS: 2 pins over; worst rebuffer31371/A 0.3365 ns (at most 0.32),
          rebuffer19503/A 0.3252 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; worst rebuffer31371/A 0.3365 ns (at most 0.32),
          rebuffer19503/A 0.3252 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 675 s
  PASS  power        5 of 5 items passed, 947 s
  PASS  lvs          7 of 7 items passed, 1156 s
  PASS  clocks       22 of 22 items passed, 1657 s
  PASS  ir           2 of 2 items passed, 1808 s
  make: *** [Makefile:215: top-signoff] Killed

The top is therefore not signed off by the release build. The electrical
check failed on two repeater inputs whose slew exceeds the 0.32 ns limit at
SS by 16.5 ps and 5.2 ps. The worse one is driven by ``rebuffer17070``,
an SLVT buffer at the global route and an LVT one in the final layout, so
the leakage stage's swap had a part in it. The stage's own report counts
two slew faults both before and after its swaps on its own extraction, and
its guard against a rising count therefore did not act. The routing, DRC, mutant, levels and goals
checks never finished, no verdict or report was written, and the run's
figures were not recorded. The lock check did not apply in either run,
because the clean clone had no locked copy of the limits beside it.

The main figures of the second top are compared below with those of the
signed-off run. Setup and hold come from the sign-off's own timing reports
and the drop from its drop analysis, since no report was written. The
power is the total that the drop analysis was given.

==============================  ====================  ==========================
Figure                          6f2997e               bc1564c
==============================  ====================  ==========================
Setup slack, SS                 +31.9 ps              +35.9 ps (MBIST active flag
                                                      to an SRAM)
Setup slack, SS, shift mode     +2.25 ns              +2.25 ns (to ``tap_tdo``)
Hold slack, FF                  +6.6 ps               +5.1 ps
Slew over the limit, SS         none                  2 pins, 0.3365 ns at most
Power, full-load window         165.5 mW              156 mW
Static drop, VDD and VSS        1.62%, 1.64%          1.49%, 1.51% (at most 1.8%)
Cells, cell area                52,387, 7,794 um2     50,692, 7,640 um2
Synthesized cells               27,473                27,056
Die                             327.4 x 332.1 um      327.4 x 332.1 um
==============================  ====================  ==========================

5 Release 1.0
=============

The release run of commit c981704 built both levels from RTL to GDS in a
clean clone with the locked limits beside it and an empty ``build/``
(``make signoff SIGNOFF_FLAGS=--record``). Its top differs from that of
bc1564c only in the guard of the leakage stage and the repair stage after
it (runs/aru_top/electrical_repair.rst), which refused the swap of
rebuffer17070, moved load_slew37618 to SLVT and put one buffer on net17070.
The top's sign-off took 60 minutes and ends as follows::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 943 s
  PASS  gatesim      22 of 22 items passed, 1177 s
  PASS  electrical   13 of 13 items passed, 1221 s
  PASS  slack        36 of 36 items passed, 1231 s
  PASS  lvs          7 of 7 items passed, 1712 s
  PASS  ir           2 of 2 items passed, 2516 s
  PASS  mutants      2 of 2 items passed, 3248 s
  PASS  routing      6 of 6 items passed, 3327 s
  PASS  drc          3 of 3 items passed, 3604 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS aru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The machine's used memory, sampled every 10 s over the whole release run,
peaked at 28.9 GB during this sign-off, with nothing else running.

==============================  ==========================================
Figure                          c981704
==============================  ==========================================
Setup slack, SS                 +35.9 ps
Setup slack, SS, shift mode     +2.25 ns
Hold slack, FF                  +5.1 ps
Worst slew, SS                  287.6 ps at rebuffer19503/A (limit 320)
Power, full-load window         156.1 mW (122.9 mW of it in macros)
Static drop                     1.51% (at most 1.8%)
Clock skew, register tree       43.5 ps
Cells, cell area                50,693, 7,640 um2
Synthesized cells               27,032
Die                             327.4 x 332.1 um (108,730 um2, goal 108,800)
Mutants caught                  28 of 30, control 17 of 20
Coverage                        99.35% of lines, 99.22% of branches
==============================  ==========================================

The mutants that survived are listed below. No run of the testbench
catches them, and the check's analysis did not show them to be without
effect, so each needs a better test.

* 16: the fail flag synchronizer of lane 15 in the TAP
  (``rtl/aru_sync.sv``, line 17). The description names the reset value,
  but the mutated netlist holds the synchronizer's output at 0 in every
  cycle. No run of release 1.0 set a fail flag, so none could see it.
  Release 1.0.1 adds the run ``mbist_fault`` (section 6).
* 25, 90, 91 and 92: terms of the clock gate enables of the tiles'
  in-flight counts (``rtl/aru_tile_inflight.sv``, lines 118, 121 and 127),
  stuck at 1. A gate held open clocks registers that then load their own
  value, which no output shows, unless a count changes in that cycle.

6 Release 1.0.1
===============

The release run of commit 62acf79 built both levels again from RTL to GDS
in a clean clone with the locked limits beside it and an empty ``build/``.
No RTL, constraint or flow setting changed after c981704. The testbench
gained the run ``mbist_fault``, in which the SRAM model holds one read bit
at 1 in every copy, so that MBIST must set all 16 fail flags. The top's
sign-off took 43 minutes and ends as follows::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 746 s
  PASS  bench        17 of 17 items passed, 775 s
  PASS  electrical   13 of 13 items passed, 938 s
  PASS  slack        36 of 36 items passed, 950 s
  PASS  gatesim      24 of 24 items passed, 961 s
  PASS  ir           2 of 2 items passed, 1853 s
  PASS  mutants      2 of 2 items passed, 2270 s
  PASS  drc          3 of 3 items passed, 2557 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS aru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The machine's used memory, sampled every 10 s, peaked at 34.2 GB during
this sign-off, with nothing else running.

==============================  ====================  ====================
Figure                          c981704               62acf79
==============================  ====================  ====================
Setup slack, SS                 +35.9 ps              +35.9 ps
Hold slack, FF                  +5.1 ps               +5.1 ps
Worst slew, SS                  287.6 ps              287.6 ps
Power, full-load window         156.1 mW              156.1 mW
Static drop                     1.51%                 1.51%
Cells, cell area                50,693, 7,640 um2     50,693, 7,640 um2
Synthesized cells               27,032                27,032
Mutants caught                  28 of 30, 17 of 20    29 of 30, 17 of 20
Coverage                        99.35%, 99.22%        99.35%, 99.22%
Bench runs, time together       11, 80 to 100 s       12, 76 s
==============================  ====================  ====================

Section 5 first gave 27,056 synthesized cells for c981704, the count of
bc1564c. The release run's ``runs/signoff.csv`` and both rebuilds from a
clean checkout give 27,032, and section 5 now gives that figure.

Mutant 16 is now caught by ``mbist_fault``. Mutants 25, 90, 91 and 92
still survive in this check's draw. The project's clock gate enable check
fails on each of them (runs/gate_enables.rst), but it reads the gate
enables by hierarchical name, which the testbench of this check must not
do.

Commit 731c340, after the release, adds a core reset that no slot touches
to the run ``core_reset`` and makes the ``after_reset`` case start without
reports (runs/gate_enables.rst, section 6). On it, ``--only
lock,design,bench,coverage,mutants`` passed with the figures above (29 of
30 and 17 of 20 mutants, 99.35% and 99.22%, 12 runs in 81 s), and
``--only gatesim`` on this layout's netlists passed 24 of 24 items.

7 Release 1.1
=============

The release run of commit 33bb3d7 built the top with its 30 spare clusters
and spare clock gate on the tile of section 8 of the tile's record, in a
clean clone with the locked limits beside it and an empty ``build/``. A run
of the spare layout before commit 6ea0dce failed clocks on the port skew of
four ``table_ce_q`` registers (runs/spare_cells.rst, section 3). The release
run ends as follows::

  PASS  equiv        6 of 6 items passed, 203 s
  PASS  slack        36 of 36 items passed, 1071 s
  PASS  clocks       22 of 22 items passed, 2185 s
  PASS  constrained  19 of 19 items passed, 2185 s
  PASS  mutants      2 of 2 items passed, 2580 s
  PASS  drc          3 of 3 items passed, 2709 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS aru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at SS is +28.3 ps (shift mode +2.28 ns), from the MBIST write
data to an SRAM of lane 9, and hold slack at FF +7.6 ps. The setup margin
fell by 7.6 ps from release 1.0.1, and runs/spare_cells.rst, section 4,
gives the path and its likely causes, which were not fixed. The port skew of
the register tree is 30.8 ps (at most 41.7), the worst slew 301.3 ps
(limit 320), the full-load window takes 156.6 mW (123.2 mW of it in
macros), the drop is 1.52% and the die is 108,730 um2. Mutants 25, 90, 91
and 92 still survive in this check's draw, and mutant 16 is caught.

8 Release 1.2
=============

The release run of commit 665d7f5 ran the top's ECO configuration
(``signoff/aru_top_eco.toml``) on the kept top: release 1.1's database, DEF,
netlist and parasitics, with the GDS merged again from the changed tile's
GDS and the tile macro pointed at the changed tile's views and its ECO
sign-off report. The run ends as follows::

  OPEN  frozen       0 of 1 items passed, 43 s
          error run: frozen.start is the final layout itself [open: tool: ...]
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  slack        36 of 36 items passed, 1128 s
  PASS  ir           2 of 2 items passed, 2352 s
  PASS  clocks       22 of 22 items passed, 2396 s
  PASS  mutants      2 of 2 items passed, 3224 s
  PASS  drc          3 of 3 items passed, 3354 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 6 items passed, 0 s
  SIGNOFF OPEN aru_top_eco (not signed off): 28 passed; open: frozen, goals; not
          applicable: antenna, rebuilt, faults, record

Every check but two passed. The frozen check does not run when its start
and the final layout are the same file, and a top that keeps its whole
layout is exactly that; the start can't be the top's database either,
because the sign-off cannot read the layout tool's database. The goals on
cells added, cells moved and nets routed again are figures of that check,
so they went unmeasured. Both stand in ``signoff/pending`` as rows whose
reason starts with 'tool:', and ``make top-eco`` stands in: it fails unless
the top's final DEF equals release 1.1's byte for byte, which it did. The
levels check found the tile's ECO run PASS on the same GDS and RTL.

Setup slack at SS is +28.3 ps, on the MBIST write data to an SRAM of lane 9,
and hold slack at FF +7.6 ps, both as in release 1.1. The full-load window
takes 156.5 mW (156.6 mW before) and the drop is 1.49% VDD and 1.52% VSS.
The mutant draw of the patched RTL catches 29 of 30 and 17 of 20; its
survivors 25, 90, 92 and 93 are clock gate enables of the tiles' in-flight
counts, the gates of release 1.1's survivors 25, 90, 91 and 92 under new
numbers, and the project's own check ``gate_enables`` fails on each of
them (its bad enables). Control mutant 91 of this draw lies on the new
term's use in ``routed`` and is caught.

9 Release 1.3
=============

The release run of commit 5863102 laid the top out again from the RTL with
the vc 3 rule, on release 1.3's tile, and ran the base configuration
(``signoff/aru_top.toml``, no ``[frozen]`` table). It ends as follows::

  PASS  equiv        6 of 6 items passed, 222 s
  PASS  slack        36 of 36 items passed, 1244 s
  PASS  power        5 of 5 items passed, 1311 s
  PASS  ir           2 of 2 items passed, 2396 s
  PASS  clocks       22 of 22 items passed, 2556 s
  PASS  routing      6 of 6 items passed, 3158 s
  PASS  mutants      2 of 2 items passed, 3211 s
  PASS  drc          3 of 3 items passed, 3387 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS aru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
          record

Setup slack at SS is +74.4 ps (release 1.1: +28.3 ps), on the 32-bit
increment of event counter 5, and hold slack at FF is +6.5 ps (+7.6 ps), on
the input ``ahb_hwdata[31]`` to ``u_control.u_ahb.stage_low[31]``. The
repair keeps 30 ps of setup in hand, which sized many cells up: the top
has 52,717 cells against 51,646, the full-load window takes 160.4 mW against
156.6 mW, and the drop rose from 1.49% to 1.71% on VDD (at a repeater near
the lower SRAM band) and from 1.52% to 1.66% on VSS, against the top's
limit of 1.8%. The worst slew is 276.6 ps against 320 ps. The mutant draw
catches 29 of 30 and 17 of 20. Its survivors 25, 90, 92 and 93 are the
same clock gate enables of the tiles' in-flight counts as in release 1.2,
and ``gate_enables`` fails on each of them. Control mutant 91 lies on the
vc 3 term's use in ``routed`` and is caught by ``hotport``.

10 Release 1.4
==============

The release run of commit 599f7a2 laid the top out again from the RTL of
8c6f352, in which a test reset never starts MBIST, with the register tree
balanced to the routed tile's own insertion, on release 1.3's tile. It ran
the base configuration and ends as follows::

  PASS  equiv        6 of 6 items passed, 102 s
  PASS  slack        36 of 36 items passed, 736 s
  PASS  power        5 of 5 items passed, 930 s
  PASS  ir           2 of 2 items passed, 1466 s
  PASS  clocks       22 of 22 items passed, 1531 s
  PASS  routing      6 of 6 items passed, 1820 s
  PASS  drc          3 of 3 items passed, 1980 s
  PASS  mutants      2 of 2 items passed, 2084 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS aru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
          record

Setup slack at SS is +67.1 ps (release 1.3: +74.4 ps), on the 32-bit
increment of event counter 45, and hold slack at FF is +2.9 ps (+6.5 ps),
on the input ``dep_depth[39]`` to a depth report register of the merge,
whose port budget counts from the mean register arrival while the register
is clocked 32 ps later. The full-load window takes 160.3 mW, and the drop is
1.57% on VDD and 1.60% on VSS. The worst slew is 269.5 ps against 320 ps.
The crossing check takes the TAP's new Test-Logic-Reset flag as a
synchronized level. The mutant draw catches 29 of 30 and 17 of 20, with the
same four survivors (25, 90, 92 and 93) as in releases 1.2 and 1.3. The
bench check counts the 12 runs in 110 s, against the 40 s that it asks for.

The first release run of the same sources (c607ac3) listed ``mbist`` and
``tap_reset`` as two runs, 13 in all, and its design check failed
(``bench/runs: 13 runs (at most 12)``). It was stopped, and 599f7a2 plays
the two as one run, ``mbist_tap``.

11 Left out and estimated
=========================

The tiles are timed by their Liberty views, so the top's slack leaves out
the paths inside them. Flat timing across both levels is the project's own
check (checks/README.rst). The SRAMs have a typical view only and draw
only what their Liberty states, so their paths, the power and the drop are
estimates. The DRC deck ran on a sample of the die's windows and left
markers of rules that stock blocks also break unjudged. The kit has no LVS
deck, so LVS traced the GDS's metal to the cells' and macros' pins without
extracting devices, and did not look inside the tiles.
