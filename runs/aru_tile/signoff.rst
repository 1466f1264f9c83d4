=================
aru_tile sign-off
=================

1 First run
===========

The first whole sign-off of the routed tile (layout of commit bdf4ea2) met
every layout and timing check on its own figures (setup +13.6 ps at SS, hold
+10.0 ps at FF, no router, DRC or LVS fault) and failed on its
configuration. The testbench of the top could not be built without the
model of the table SRAM, which took out bench, coverage, mutants, gatesim,
power and ir. The sdc check found no port budget, since the locked limits
leave a partition's budgets to the project. Structure found 48 inputs that
the tile never reads, all named by the interface specification as unused by
a tile.

The configuration now names the SRAM's own model, gives every port 65% of
the period outside the tile with the spine's BUFx4 driver and a 5 fF load,
takes power from the workload's playback window, and lists the 48 inputs.
With that, the run of power and ir alone showed the static drop of 0.83%
that the power grid record deals with.

2 Second run
============

The second run (layout of commit 9d769d8, recorded in the project's run
figures) ended OPEN on gatesim alone::

  OPEN  gatesim      0 of 2 items passed, 286 s
          fail synth/test=workload: fails from seed2, ones: BENCH FAIL, after: CHECK FAILED at
          5224.843 ns, core cycle 6273: table load: 256 of 512 writes did not end with OKAY

The gate-level workload failed from random start 2 and from all ones, on
the synthesized netlist as on the final one, and the testbench built from
the RTL alone failed the same check from the same starts. A table write
never loaded the held error flag of the bus crossing, so it answered with
the flag of the power-up state. Commit 73316c7 loads the flag for table
writes too. The layout was not at fault and was not changed for it.

3 Third run
===========

The third run read the same layout (commit 9d769d8) with the RTL of commit
5c56cc6 and signed the tile off (SIGNOFF PASS, 27 checks): setup +10.0 ps
at SS, hold +8.6 ps at FF, 9.21 mW, drop 0.22%.

4 Fourth run
============

The fourth run reads the layout of commit 6f2997e, whose RTL gates each port
of the load copy and each in-flight count behind a group gate, and whose
constraints give scan_en 45% of the period outside. It ran with
``--record``, since the cell count, area, wire and power moved, and signs
the tile off::

  PASS  slack        30 of 30 items passed, 106 s
  PASS  gatesim      2 of 2 items passed, 609 s
  PASS  mutants      2 of 2 items passed, 697 s
  PASS  ir           2 of 2 items passed, 749 s
  PASS  sdc          20 of 20 items passed, 828 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aru_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, goals, faults, record

Its main figures are given below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, SS                 +17.1 ps (bcast[519] to a load-copy gate)
Hold slack, FF                  +8.1 ps
Setup slack, SS, shift mode     +3.23 ns
Clock arrival, SS (mean)        194 ps, skew 18.0 ps
Port register skew, SS          10.9 ps (at most 41.7)
Clock slew at the registers     30.2 ps at TT (at most 60)
Power, full-load window         9.01 mW
Static drop                     0.20% on VDD, 0.21% on VSS (at most 0.6%)
Cells, cell area                27,200, 3,510 um2
Synthesized cells               23,360
Die                             72.31 x 72.36 um
==============================  ==========================================

The rtl check proved most compare points and matched the rest over random
cycles. The DRC deck ran on a sample of the die's windows, and markers of
rules that stock blocks also break were not judged. The kit has no LVS
deck, so LVS traced the GDS's metal to the cells' pins without extracting
devices. Flat timing across the top is the project's own check and was not
run here.

5 Release run
=============

The release run builds the tile from RTL to GDS at commit 38a6fad in a
clean clone (``make signoff SIGNOFF_FLAGS=--record``) and signs it off. The
layout differs from that of 6f2997e in two ways. The clock tree is built
from smaller buffers in clusters of up to 25 um (commit 75bc2b8), and a
stage after routing moves cells with slack to a higher threshold voltage
(commit 53c7781). The valid-bit gates of e5dfac7 are out of the tile again.
The run ends as follows::

  PASS  slack        30 of 30 items passed, 130 s
  PASS  rtl          6 of 6 items passed, 341 s
          note: not a full proof: 817 of 6535 compare points rest on 20000 random cycles
  PASS  gatesim      2 of 2 items passed, 839 s
  PASS  mutants      2 of 2 items passed, 980 s
          note: survivor 113 (control): rtl/aru_tile_load_copy.sv:60: u_load_copy.g_group[4].update[3]
          stuck at 1 in 'update[i] || !rst_n', in the logic of u_load_copy.g_group[4].g_port[3].u_gate.enable
  PASS  power        3 of 3 items passed, 1131 s
  PASS  ir           2 of 2 items passed, 1167 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS aru_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
          levels, faults, record

The main figures are compared below with those of the fourth run.

==============================  ====================  ====================
Figure                          6f2997e               38a6fad
==============================  ====================  ====================
Setup slack, SS                 +17.1 ps              +22.3 ps
Hold slack, FF                  +8.1 ps               +9.6 ps
Setup slack, SS, shift mode     +3.23 ns              +3.23 ns
Clock arrival, SS (mean)        194 ps                180 ps
Register skew, SS               18.0 ps               12.9 ps
Port register skew, SS          10.9 ps               8.0 ps (at most 41.7)
Clock slew at the registers     30.2 ps at TT         29.3 ps at TT
Power, full-load window         9.01 mW               8.37 mW
Leakage in that power                                 0.44 mW
Static drop, VDD and VSS        0.20%, 0.21%          0.21%, 0.23%
Cells, cell area                27,200, 3,510 um2     27,050, 3,479 um2
Synthesized cells               23,360                23,360
Die                             72.31 x 72.36 um      72.31 x 72.36 um
==============================  ====================  ====================

The worst setup path still runs from the broadcast pins to a load-copy
gate (``bcast[589]`` to the enable of ``u_load_copy.g_group[14]``), and the
worst hold path at FF from ``bcast[348]`` to a hint flop of the load copy.

The lock check did not apply, because the clean clone had no locked copy
of the limits beside it. The limits in ``signoff/`` were therefore not
compared with the locked ones in this run. The control mutant 113 survived
while the check passed at 95% (19 of 20). It forces the update term in the
enable of one port gate of the load copy to 1, and no run of the testbench
told it apart. The testbench's notes (Block playback cases, section 4)
give the reasons why no input at the top's ports can tell it apart. The DRC deck ran on 36 of the die's 64 windows and
left 25,603 markers of ten rules that stock blocks also break unjudged,
and LVS again traced metal to the cells' pins without extracting devices.

The tile's LEF and Liberty views were not at first written from this
layout. Make wrote them only where they were missing, and the release build
still held those of the tile with the valid-bit gates from an earlier run.
That LEF is 72.198 um wide against the layout's 72.306 um, and 901 of its
1,119 pin shapes lie elsewhere than in the layout. The tile's sign-off reads
the layout itself and is not affected, but the first top of the release was
laid out on those views and failed LVS (top sign-off record). Commit
bc1564c makes the top ask the tile's targets for its views every time. The
views written again from this layout match it, in outline and in all 1,119
pin shapes.

6 Release 1.0
=============

The release run of commit c981704 built the tile from RTL to GDS in a
clean clone with the locked limits beside it and an empty ``build/``
(``make signoff SIGNOFF_FLAGS=--record``). The tile's flow inputs differ
from those of bc1564c only in the leakage stage's guard on slew and load
and the repair stage after it. Neither changed the tile: no pin of its
routed layout is over a limit, so the guard refused nothing that it had
kept, and the repair stage found nothing to repair. The run ends as
follows::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 226 s
  PASS  slack        30 of 30 items passed, 227 s
  PASS  lvs          7 of 7 items passed, 280 s
  PASS  drc          3 of 3 items passed, 999 s
  PASS  mutants      2 of 2 items passed, 1365 s
          note: survivor 113 (control): rtl/aru_tile_load_copy.sv:60: ...
  PASS  power        3 of 3 items passed, 1482 s
  PASS  ir           2 of 2 items passed, 1529 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS aru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

Setup slack at SS is +22.3 ps, hold slack at FF +9.6 ps, the full-load
window takes 8.37 mW, and the die is 5,232 um2 against the goal of 5,240
um2. These equal the figures of section 5. The lock check now
ran and passed. Control mutant 113 still survives, for the reasons given
above.

7 Release 1.0.1
===============

The release run of commit 62acf79 built the tile again from RTL to GDS in a
clean clone with the locked limits beside it and an empty ``build/``. No
RTL, constraint or flow setting changed after c981704, and the tile's
synthesized netlist, cell count and figures equal those of section 6. The
testbench gained the run ``mbist_fault``. The run ends as follows::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 200 s
  PASS  drc          3 of 3 items passed, 766 s
  PASS  bench        4 of 4 items passed, 786 s
  PASS  mutants      2 of 2 items passed, 1116 s
  PASS  power        3 of 3 items passed, 1224 s
  PASS  clocks       10 of 10 items passed, 1375 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS aru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

Setup slack at SS is +22.3 ps, hold slack at FF +9.6 ps, the full-load
window takes 8.37 mW and the die is 5,232 um2. Control mutant 113 still
survives in the draw of this check, whose testbench cannot read a gate
enable. The project's clock gate enable check fails on it
(runs/gate_enables.rst).

8 Release 1.1
=============

The release run of commit 33bb3d7 built the tile with its 25 spare
clusters and spare clock gate in a clean clone with the locked limits
beside it and an empty ``build/``. A first run of the spare layout, before
the constraints set the spare clock gate's enable by case analysis, failed
equiv and constrained on the spare flops (runs/spare_cells.rst, section 2).
The release run ends as follows::

  PASS  equiv        5 of 5 items passed
          note: compared only with scan_en = 0, spare_clock_icg0/ENA = 1
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  constrained  19 of 19 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS aru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

Setup slack at SS is +18.3 ps, from ``bcast[599]`` to a load copy clock
gate's enable as in release 1.0.1, hold slack at FF +9.5 ps, the full-load
window takes 8.41 mW (8.37 mW before), the drop is 0.21%, and the die is
5,232 um2 as before. At two corners a spare flop is the port register farthest from the mean
clock arrival, 5.8 and 7.2 ps from it against 41.7 ps. Control mutant 113 still survives in this check's draw.


9 Release 1.2
=============

The release run of commit 665d7f5 rebuilt the tile of release 1.1 in a
clean clone, made the metal-only change on it and ran the tile's ECO
configuration (``signoff/aru_tile_eco.toml``), which names the patched
copy's RTL and testbench and keeps the layout of release 1.1 under
``[frozen]``. A first run of that configuration on the changed tile, while
its description still named release 1.1's RTL and bench, failed rtl (18
decision registers differ from the RTL), gatesim, power and ir (the
workload's vc 3 headers decide minimal against the old model): the
sign-off sees the change. The release run ends as follows::

  PASS  slack        30 of 30 items passed, 191 s
  PASS  frozen       7 of 7 items passed, 207 s
  PASS  equiv        5 of 5 items passed, 234 s
          note: compared only with scan_en = 0, spare_clock_icg0/ENA = 1
  PASS  rtl          6 of 6 items passed, 579 s
  PASS  mutants      2 of 2 items passed, 1184 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS aru_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt,
          levels, faults, record

The frozen check finds no change of placement, base layers, pins, pin
order, outline, ports or clock tree, and the goals give 0 cells added,
removed, moved and resized and 14 nets routed again (at most 14). Setup
slack at SS is +18.3 ps and hold slack at FF +9.5 ps, as in release 1.1,
on the same paths; the full-load window takes 8.41 mW and the drop is
0.21%. The equivalence check compares the changed tile with the patched
RTL's own synthesis (23,047 cells), and the testbench runs ``workload`` and
``pick``, which holds the vc 3 case. The mutant draw of the patched RTL
catches 30 of 30 and 20 of 20, with no survivor; three of its control
mutants lie on the new term's use in ``routed`` and are caught by ``pick``.


10 Release 1.3
==============

The release run of commit 5863102 laid the tile out again from the RTL
with the vc 3 rule, on release 1.1's outline, and ran the base
configuration (``signoff/aru_tile.toml``, no ``[frozen]`` table). It ends as
follows::

  PASS  equiv        5 of 5 items passed, 207 s
  PASS  slack        30 of 30 items passed, 262 s
  PASS  rtl          6 of 6 items passed, 658 s
  PASS  mutants      2 of 2 items passed, 1351 s
  PASS  ir           2 of 2 items passed, 1683 s
  PASS  sdc          20 of 20 items passed, 1968 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS aru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

Setup slack at SS is +18.4 ps, from ``bcast[599]`` to the enable of the
load copy's clock gate of group 14 as in release 1.1 (+18.3 ps), and hold
slack at FF is +11.2 ps (+9.5 ps), on a scan link between the lanes
(``g_lane[1].u_lane.t2_port[17]`` to ``g_lane[0].u_lane.t2_cost[0]/SI``).
The hold repair keeps 12 ps in hand instead of 10. The tile has 434 cells
more than release 1.1 (27,864), and the full-load window takes 8.88 mW
against 8.41 mW; that rise was not broken down by cause. The drop is 0.20% on VDD and 0.19%
on VSS, and the die is 5,232 um2 as before. The netlist synthesizes to
23,047 cells, and the mutant draw catches 30 of 30 and 20 of 20.


11 Release 1.4
==============

Release 1.4 changes the top alone. The release run of commit 599f7a2 built
the tile again in a clean checkout from the RTL, constraints and layout
scripts of release 1.3 and ran the base configuration. It ends as
follows::

  PASS  equiv        5 of 5 items passed, 133 s
  PASS  slack        30 of 30 items passed, 175 s
  PASS  rtl          6 of 6 items passed, 377 s
  PASS  mutants      2 of 2 items passed, 1168 s
  PASS  ir           2 of 2 items passed, 1387 s
  PASS  sdc          20 of 20 items passed, 1451 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS aru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, faults, record

The main figures are compared below with those of release 1.3.

==============================  ====================  ====================
Figure                          5863102               599f7a2
==============================  ====================  ====================
Setup slack, SS                 +18.4 ps              +18.4 ps
Hold slack, FF                  +11.2 ps              +11.2 ps
Setup slack, SS, shift mode     +3.23 ns              +3.23 ns
Power, full-load window         8.88 mW               8.88 mW
Static drop, VDD and VSS        0.20%, 0.19%          0.20%, 0.19%
Mutants, all and control        30 of 30, 20 of 20    30 of 30, 20 of 20
Cells, cell area                27,864, 3,570 um2     27,864, 3,570 um2
Synthesized cells               23,047                23,047
Die                             72.31 x 72.36 um      72.31 x 72.36 um
==============================  ====================  ====================

No figure differs. The 16 figures that the run wrote to
``runs/signoff.csv`` equal those of 5863102 in every digit, the netlist
that sign-off timed has the same sha256 (``5e839a8510cf431e``), and the
worst setup and hold paths are those of section 10. The DRC deck ran on 36
of the die's 64 windows and left 24,557 markers of 11 rules that stock
blocks also break unjudged, and LVS again traced the metal to the cells'
pins without extracting devices.
