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

3 Last run
==========

The last run reads the same layout (commit 9d769d8, unchanged since) with
the RTL of commit 5c56cc6, and signs the tile off::

  PASS  slack        30 of 30 items passed, 111 s
  PASS  gatesim      2 of 2 items passed, 613 s
  PASS  mutants      2 of 2 items passed, 682 s
  PASS  ir           2 of 2 items passed, 720 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS aru_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
          levels, goals, faults

Its main figures are given below.

==============================  ================================
Figure                          Value
==============================  ================================
Setup slack, SS                 +10.0 ps (scan_en to an SE pin)
Hold slack, FF                  +8.6 ps
Clock arrival, SS (mean)        155 ps, skew 21.6 ps
Port register skew, SS          11.1 ps (at most 41.7)
Power, full-load window         9.21 mW
Static drop                     0.22% (1.37 mV, at most 0.6%)
Cells, cell area                26,696, 3,406 um2
Die                             71.06 x 71.01 um
==============================  ================================

The rtl check proved 5,719 of the 6,535 compare points and matched the
other 816 (cost registers of the lanes) over 20,000 random cycles. The DRC
deck ran on 36 of the die's 64 windows, and 22,977 markers of 11 rules that
stock blocks also break were not judged. The kit has no LVS deck, so LVS
traced the GDS's metal to the cells' pins without extracting devices. Flat
timing across the top is the project's own check and was not run here.
