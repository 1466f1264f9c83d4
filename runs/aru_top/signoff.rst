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

3 Open item
===========

The levels check reads the tile's last whole sign-off, which ended OPEN and
was run before commit 73316c7 changed the core registers of the top, whose
RTL the tile's testbench also compiles. The tile's run must be repeated on
the present RTL. It stands in the pending list.

4 Left out and estimated
========================

The tiles are timed by their Liberty views, so the top's slack leaves out
the paths inside them. Flat timing across both levels is the project's own
check and was not run here. The SRAMs have a typical view only and draw
only what their Liberty states, so their paths, the power and the drop are
estimates. The DRC deck ran on 218 of the die's 1,089 windows and left
236,363 markers of 15 rules that stock blocks also break unjudged. The
kit has no LVS deck, so LVS traced the GDS's metal to the cells' and
macros' pins without extracting devices, and did not look inside the
tiles.
