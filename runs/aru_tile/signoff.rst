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

2 Last run
==========

The last run (layout of commit 9d769d8, recorded in the project's run
figures) ends as follows::

  PASS  slack        30 of 30 items passed, 153 s
  PASS  ir           2 of 2 items passed, 749 s
  OPEN  gatesim      0 of 2 items passed, 286 s
          fail synth/test=workload: fails from seed2, ones: BENCH FAIL, after: CHECK FAILED at
          5224.843 ns, core cycle 6273: table load: 256 of 512 writes did not end with OKAY
          fail final/test=workload: fails from seed2, ones: BENCH FAIL, after: CHECK FAILED at
          5224.843 ns, core cycle 6273: table load: 256 of 512 writes did not end with OKAY
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN aru_tile (not signed off): 25 passed; open: gatesim; not applicable: frozen,
          macros, antenna, rebuilt, levels, goals, faults, record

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

3 Open item
===========

The gate-level workload fails from random start 2 and from all ones, on the
synthesized netlist as on the final one. The testbench built from the RTL
alone fails the same check from the same starts
(``+verilator+rand+reset+2 +verilator+seed+2``, and
``+verilator+rand+reset+1``) and passes from starts 1 and 3, so a register
of the top that reset leaves to its start value decides the outcome of the
table writes. It stands in the pending list. The layout is not at fault and
was not changed for it.

The mutant runs passed with seven survivors in the tile's RTL, which are
for the testbench to take. Flat timing across the top was not run here.
