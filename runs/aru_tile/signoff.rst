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

4 Last run
==========

The last run reads the layout of commit 6f2997e, whose RTL gates each port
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
