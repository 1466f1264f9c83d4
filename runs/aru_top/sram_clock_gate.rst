=========================
aru_top SRAM clock gates
=========================

1 Cause
=======

The power check of the routed top at commit d8b74d9 (layout of 6f2997e,
``make check-power``) misses both ratios of the block::

  FAIL power_ratios_block: idle 17.2% > 15%, partial 47.9% > 40% of full load (111.63 mW)

Each of the 16 table SRAMs was clocked in every cycle by a BUFx12f of its
own, although its chip enable is asserted only for a lookup, a table access
and MBIST. The clock pin of the SRAM loads 25 fF and its wire about 1.3 fF,
and the clock net and buffer count as standard-cell power in every
workload.

2 Change
========

Commit a41cdf9 puts an ``aru_clock_gate`` in ``aru_table_ram`` in front of
the SRAM's clock, enabled by ``ram_ce`` and with ``scan_en`` as its test
enable. ``ce_in`` still takes ``ram_ce``, so the SRAM enable check reads the
same pin. Commit ad11206 adapts the top's clock hooks. The trunk hook takes
the gate's clock pin off before the tree is built, as it took the SRAM's
pin before. After the tree the gate is fed from the input of the nearest
leaf buffer ahead of every other clock gate, resized to ICGx5_ASAP7_75t_L
and placed in front of the SRAM's clock pin, where the buffer stood. The
final report lists the setup and hold of the 16 gate enables.

3 Estimate
==========

The liberty figures at SS (0.63 V) and 1.2 GHz, for a 25 ps input slew and
a 27 fF load, are given below, with the SRAM clock net at 26.3 fF.

==========================  ==============  ==============  ============
Figure                      BUFx12f         ICGx5 enabled   ICGx5 closed
==========================  ==============  ==============  ============
Internal power (uW)         5.60            1.96            0.49
Clock net, C V^2 f (uW)     12.5            12.5            0
Delay to the pin (ps)       32              54
Slew at the pin (ps)        34              70
Enable setup (ps)                           48
==========================  ==============  ==============  ============

With lookups in every cycle at full load, a quarter of the cycles at
partial load and none at idle, the 16 SRAM clocks take the power below.
The block's ratios were expected to move from 17.2% to 17.0% at idle and
from 47.9% to 47.7% at partial load, far from their limits.

==========  ===========  ==========  ===========
Workload    Before (uW)  After (uW)  Saved (uW)
==========  ===========  ==========  ===========
full        290          232         58
partial     290          64          226
idle        290          8           282
==========  ===========  ==========  ===========

4 Timing
========

The stage summaries of the top are given below as worst slack in ps,
before (commit 6f2997e) and after (commit ad11206, ``make top-final
THREADS=4`` with the tile's layout unchanged). Setup and hold are taken at
SS and FF, on estimated wires up to global route and on the flow's
extraction at the final stage.

=======  =========  ========  =========  ========  =========  ========  =========  ========
Stage    Setup SS   Setup SS  Setup FF   Setup FF  Hold SS    Hold SS   Hold FF    Hold FF
         before     after     before     after     before     after     before     after
=======  =========  ========  =========  ========  =========  ========  =========  ========
place    +36.6      +51.6
cts      +24.3      +14.5     +192.3     +184.9    +25.7      +20.1     +10.0      +10.0
grt      -25.0      -7.2      +145.4     +116.0    +17.4      +20.5     +10.0      +10.0
final    +26.5      +41.9     +191.0     +171.7    +18.7      +7.3      +6.8       +0.8
=======  =========  ========  =========  ========  =========  ========  =========  ========

The global route misses on estimated wires: a decision register to
``dec_data[214]`` (-7.2 ps) and a new slot of the merge to tile 4
(-6.7 ps), with a TNS of -13.9 ps. Detailed routing leaves no violation, and
the extracted layout meets both. The FF hold of +0.8 ps at the final stage
lies on a scan path from ``u_control.u_core.table_wdata[6]`` to the SI pin
of a merge delay register, which the change does not touch. Its margin of
10 ps from repair is lost to the extraction.

The 16 gate enables meet setup by 131.0 ps at least. The worst path starts
at ``u_control.u_mbist.ce_q`` and ends at the gate of lane 9, whose setup is
55.6 ps at its slew. From the H1 lookup registers the worst slack is
172.7 ps (lane 15), and from the table-access controls 237.5 ps::

  364.4  364.4   clock network delay (propagated)
         935.2 ^ g_lane[9].u_table_ram.u_clock_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
  293.7 1127.0   clock network delay (propagated)
  -55.6 1066.1   library setup time
         131.0   slack (MET)

The SRAM clock pins are reached at 395 to 452 ps at SS, where the buffers
gave 394 to 433 ps. The gates take 54 to 65 ps with derates. Lanes 6 and
7 come last, since their gates hang on a BUFx4f branch of 96 ps slew and
13 ps of wire. The own
checks ``clock-insertion`` and ``flat-timing`` were run on the flow's
netlists and extraction for both layouts, as given below.

==============================  =============  =============
Check                           Before         After
==============================  =============  =============
clock_insertion (ps)            432.7          452.0
clock_insertion_to_tile (ps)    245.9          227.0
clock_insertion_in_tile (ps)    185.3          185.3
flat_timing setup, SS func      +13.4          +13.4
flat_timing hold, SS func       +18.7          +7.3
flat_timing hold, FF func       +8.9           +0.8
==============================  =============  =============

5 Power
=======

The power figures of ``make check-power`` are given below in mW at SS.
Before is the baseline of d8b74d9 with the layout of 6f2997e, and after is
commit ad11206. The top's own part is the block less the eight tiles.

==============  =========  ========  ========  ========  =========  ========
Level           Full       Full      Partial   Partial   Idle       Idle
                before     after     before    after     before     after
==============  =========  ========  ========  ========  =========  ========
block           111.63     111.30    53.43     52.81     19.25      18.79
tile 0          9.11       9.11      4.03      4.03      1.40       1.40
all tiles       72.84      72.84     32.51     32.51     11.24      11.31
top's own part  38.79      38.45     20.92     20.31     8.01       7.48
==============  =========  ========  ========  ========  =========  ========

The block's ratios are now 16.9% at idle and 47.5% at partial load, and
the tiles' 15.5% and 44.6%, so every ratio still misses::

  FAIL power_ratios_block: idle 16.9% > 15%, partial 47.5% > 40% of full load (111.30 mW)

The SRAM enables hold exactly their lanes' lookup cycles, at 98.7% duty at
full load, 23.2% to 27.0% at partial load and none at idle. The 16 gates
and their clock nets take 225.5, 68.7 and 10.1 uW, where the 16 buffers
took 288.5 uW in every workload, so the gates gain 0.06, 0.22 and 0.28 mW as
estimated. The rest of the top's fall (0.34, 0.62 and 0.53 mW in all) comes
from the new layout's tree and repair, which has 313 fewer buffers. The
SRAMs' own power, from their typical view and left out of the ratios, is
now 53.1, 14.9 and 2.1 mW.

6 Not checked
=============

The following was not run or not settled here:

* No sign-off run of this layout was made. Flat timing and clock
  insertion read the flow's one extraction for both SS and FF, in both
  columns.
* The FF hold of +0.8 ps on the flow's extraction, against 6.8 ps before,
  is positive but thin.
* The per-cell figures of the gates and buffers come from
  ``report_power -instances`` in a session of their own on the power
  check's activity files and netlists, not from a make target. The
  buffers' figure takes the clock's activity alone, since their clock is
  not gated.
* The tile's netlist is unchanged, yet the tiles' idle figure rose by
  0.07 mW (tiles 1 and 2 by 0.03 mW each). The cause was not traced.
* No test fails on a gate held open, since the SRAM then behaves the same.
  Only the power figures show it.

7 Decision
==========

The change is not kept. It takes 0.3 and 0.4 points off the idle and
partial-load ratios, and the gates clock the SRAMs 20 to 77 ps after the
tiles' registers, which left 0.8 ps of hold at FF in flat timing. Commit
04665f4 returns each SRAM to its dedicated clock buffer. The SRAMs' own
clock power, which the ratios leave out, would fall from 53.7 to 2.1 mW at
idle with the gates, by the SRAM's typical view, so the change remains a
candidate once the SRAM clock can be balanced against the tiles.
