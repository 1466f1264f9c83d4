============================
Bighornet-ARU design review
============================

1 Method
========

The architecture was reviewed before design work against the requirements
and the plan alone. Each case was worked through the plan step by step, and
a fault was reported only when a failing case showed it. The findings are
grouped by ordinary operation (O), limits, errors and mode changes (L) and
budgets (B). Five more cases (S1 to S5) were found later in the same way.
All five held for the plan as written, and their fixes stand in the
Bighornet-ARU interface specification. B4 was found by the power check on
the routed layouts. C1 to C3 come from the review of clock gates in front
of the SRAMs, and C4 to C7 from the review of gates on the valid and update
bits, each made on the requirements and the changed plan alone. The
review of the spare cells and the first change planned to use them stands
in section 6, with ids of its own. Release 1.3, which takes that change into
the sources and lays out both levels again, is no change of the
architecture and has no review of its own.

A finding is serious where the case breaks the function or a target as
planned, and moderate where the fault is confined to one rule, mode, setting
or margin.

2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below. Section numbers in the fix column refer to the interface specification
unless the Bighornet-ARU specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - O1
     - A depth update cleared the in-flight counts. Both lanes of tile 0 pick
       port 5 in cycles 100 to 103, eight decisions. A report sampled in cycle
       102 holds none of them, yet it clears port 5 in every tile at the end
       of cycle 105, so a header in cycle 108 costs port 5 at 10 instead of
       18, and the other tiles lose 14 decisions more.
     - serious
     - Each routed decision is retired a fixed 16 cycles after the merge
       through 16 retire slots in the broadcast. The port state was cut to
       10 bits to keep the broadcast at 896 bits. Counts of 9 bits add and
       subtract and are never cleared.
     - bench run ``hotport``, every decision checked against the reference
       model and all counts back at zero once the last decisions have
       retired
   * - O2
     - Two rules gave the cycle in which ``hdr_ready`` falls. Under the rule
       "in the access cycle", a header accepted at the end of cycle w - 1
       reads its SRAM in cycle w, the cycle of a table write, and gets a wrong
       entry or loses the write.
     - moderate
     - One rule. A header accepted at the end of cycle c reads its SRAM in
       c + 1, so ``hdr_ready`` is low in the cycle before each access (8.3).
     - bench run ``table_access``, back-to-back headers on every lane across a
       table write and a table read, checked against the old and new entry
   * - L1
     - A fabric reset one fab cycle after the request of a table write
       cleared the held address and data. The core still saw the request and
       wrote zeros into entry 0 of all 16 copies. A core reset likewise
       cleared a counter snapshot, which then read 0 with OKAY.
     - serious
     - Four-phase handshake with held address and data that have no reset. A
       new request waits for the previous acknowledge to fall, the minimum
       reset lengths cover an open handshake (9.1, 9.2), and a counter read
       that a core reset overlaps ends with ERROR.
     - bench runs ``fab_reset`` and ``core_reset``, each reset alone in every
       cycle of a table write crossing and of a counter read
   * - L2
     - With a two-stage reset synchronizer the AHB-Lite slave stayed in reset
       for two fab cycles after ``fab_rst_n`` rose. A NONSEQ write in the
       first cycle was taken by a register still in reset and ended OKAY, so
       the write was lost but reported good. The TAP had the same tail.
     - serious
     - The reset ports are synchronous inputs timed in their own domain, with
       no synchronizer, and the logic runs from the first cycle after release
       (9.2, 9.3).
     - bench runs ``fab_reset``, ``core_reset`` and ``mbist``, an AHB write
       and a TAP instruction in the first cycle after each reset, read back
   * - L3
     - After power-up the tables are unwritten. A header on lane 3 read X and
       gave ``dec_data`` X with ``dec_valid`` 1, and its broadcast slot made
       the in-flight counts X in every tile. After MBIST every entry is zero,
       and all lanes sent their traffic to port 0.
     - serious
     - A ``table_ready`` bit, reset to 0 and cleared by MBIST, holds
       ``hdr_ready`` low until software sets it (3.2). An entry with no valid
       slot gives a no-route decision (4.4).
     - bench runs ``resets`` and ``pick`` (an entry with no valid slot), and
       the four-state simulation from reset with headers offered before the
       table is written
   * - L4
     - MBIST, about 2,560 core cycles long, held the SRAMs while software
       wrote entry 40, and the write was dropped with OKAY. A core reset in
       the middle of a run left the request from the TAP high, so the core
       ran MBIST again over tables that software had reloaded.
     - serious
     - Table accesses during MBIST end with ERROR (8.3). A core reset aborts
       MBIST, and the TAP reads the run as aborted (10.2).
     - bench run ``mbist``, a table write during a run and a core reset in
       mid-run followed by a status read and a table read, and the netlist
       simulation of MBIST and the TAP
   * - L5
     - The flow's shift mode held ``scan_en`` at 1. The ASAP7 clock gate then
       passes no clock edge in the timer, so the lane, load copy and in-flight
       registers went untimed in shift and their hold paths were never
       repaired, while sign-off times them.
     - moderate
     - The flow's constraints leave ``scan_en`` free. Only the sign-off mode
       ``shift`` holds it at 1 (Bighornet-ARU specification, section 9).
     - sign-off timing in mode ``shift`` at both levels, hold at FF
   * - L6
     - In-flight counts of 5 bits reached 31 on a hot port within four cycles.
       The cost of that port then stopped growing, and all lanes kept
       choosing it until the next depth update.
     - moderate
     - Covered by the fix of O1. Counts of 9 bits hold the largest possible
       value, 260 (Bighornet-ARU specification, section 2).
     - bench run ``hotport``
   * - B1
     - At the busiest cut of the spine about 1,640 long nets cross. A spine of
       110 um, whose upright SRAM bands take 84 um and block M1 to M4, offers
       about 1,480 usable tracks, so up to 111% of them would be used.
     - serious
     - A logic strip of about 70 um between the bands, a spine of 155 um and a
       die of about 366 x 325 um, aspect 1.13 (Bighornet-ARU specification,
       section 12). SRAMs turned R90 are judged at global route.
     - global route of the top with the full broadcast, no overflow, with the
       congestion map kept
   * - B2
     - The T4 loop held two weight multiplies after the best-of-two selects,
       about 995 ps at SS by hand estimate and 1,070 ps with OCV and
       uncertainty, against the 833 ps period.
     - serious
     - The weights are applied in T3 as W x (cost + k) for k = 0, 1 and 2, and
       T4 only compares and selects, about 710 ps by hand estimate.
     - placed timing of the tile at SS with scan, clock gates, OCV and
       uncertainty, with the T4 loop path reported
   * - B3
     - The power that does not depend on headers (8,064 broadcast flops
       clocked in every cycle, the clock trunks, leakage and updates) came to
       22 to 30% of full load. Partial load then reached 42 to 48% against the
       limit of 40%, and idle stood at its limit of 15%.
     - moderate
     - The pin registers of a tile are its load copy and load only under
       their update bits, slots load only when valid, and the state and
       delay registers of the top are gated the same way.
     - power of the three workloads from netlist activity at SS, with the
       share that does not depend on headers reported
   * - B4
     - The load copy and the in-flight counts of a tile were gated in groups
       of eight ports. Ten reports a cycle name at most ten of the 64 ports,
       yet a group gate opened in about three cycles of four. The routed
       block drew 50.4% of its full-load power at partial load and 15.1% at
       idle, against the limits of 40% and 15%.
     - serious
     - Each port of the load copy has a clock gate enabled by its update
       bit, behind a gate over four ports, and each in-flight count one
       enabled by the decisions that name its port, behind a gate over eight
       ports. Each port of the top's state has a gate enabled by the channels
       that name it, and a report enters only the merge tree of its port.
       The trials are listed in section 4.
     - ``power_ratios_tile`` and ``power_ratios_block`` on the routed
       layouts of commit 6f2997e: partial load 44.2% (tile 0) and 47.9%
       (block), idle 15.3% and 17.2%. Both limits are still missed.
   * - C1
     - A clock gate in place of the SRAM's dedicated clock buffer drives the
       SRAM's 25 fF clock pin. At SS an ICGx1 gives 180 to 216 ps and a slew
       of 357 to 427 ps there, over the pin's 227 ps limit.
     - moderate
     - The gate is sized to ICGx5 in the clock tree hook and stands in front
       of the pin, where the buffer stood. The trial was not kept (section
       4).
     - run record of the SRAM clock gates: sign-off's slew limits were not
       run on that layout; the flow's repair reported none
   * - C2
     - The gate adds its delay to the SRAM's clock, so an SRAM hung where its
       buffer was arrives later than the tiles' registers and its input hold
       grows by the difference.
     - moderate
     - None in the trial: the SRAMs clocked 20 to 77 ps after the tiles'
       registers and flat timing kept 0.8 ps of hold at FF. This is why the
       trial was not kept.
     - own checks ``clock-insertion`` (452.0 ps) and ``flat-timing`` on the
       trial's layout
   * - C3
     - The SRAM gates' saving is small against the ratios: 16 clock nets of
       about 30 fF switch about 0.23 mW at idle.
     - moderate
     - Measured before the change was kept or dropped: 0.46 mW at idle and
       0.62 mW at partial load for the block, 0.3 and 0.4 points.
     - ``power_ratios_block`` on the trial's layout
   * - C4
     - Gating the tile's configuration pin register on a compare of its 17
       pins with the register puts an XOR and a 17-input OR ahead of a gate
       whose clock runs about 90 ps ahead of its flops, inside the tile's
       35% of the period.
     - serious
     - The configuration and strap registers stay on the root clock. In the
       trial that gated them, the configuration gate's enable was the tile's
       worst path (+12.7 ps at the final stage).
     - tile's final stage timing of the trial, ``6_final_timing.rpt``
   * - C5
     - The slot valid gates of the load copy took the slots' seen bits, in
       which the tile's own slots are masked, so an AND stood between the
       broadcast pins and the group OR of each gate.
     - moderate
     - The enables took the valid bits at the pins before the mask. The
       tile's gates on valid bits were then taken out again, since they
       raised the tile's power (C7).
     - tile's final stage timing and ``power_ratios_tile`` of the trial
       (section 4)
   * - C6
     - The top's update-bit gates took the merge's changed flags, the last
       signals of the merge, into a group OR ahead of a gate.
     - moderate
     - The enables take the channels' hits of the group's ports, a superset
       known ahead of the compare. An update bit then loads 0 where a report
       repeats the current value.
     - sign-off timing of the top at SS; bench run ``workload`` and the
       reference model's cases of repeated reports
   * - C7
     - Gating the valid and update bits alone saves little: a gate's clock pin
       is about 2 fF against 0.45 fF for a flop, so 62 flops behind 12 gates
       save about 31 uW a tile, and about 0.46 mW for the block.
     - moderate
     - Judged on routed layouts with and without the gating (section 4), the
       tree's own settings first. At the top, 336 flops behind 24 gates took
       1.05 mW off the idle power. In the tile the gates raised it from 1.19
       to 1.28 mW and setup fell from +18.7 to +10.8 ps, so the tile's gates
       were taken out again.
     - ``power_ratios_block`` and ``power_ratios_tile`` on both layouts
   * - S1
     - The candidate pick ignored the valid bits. With only slot 0 valid in
       the minimal class, a hash could pick slots 1 and 3, and a detoured
       header got no route although slot 0 held one. This held for the plan.
     - serious
     - The pick searches among the valid slots from the hash start (4.2), so a
       class with any valid slot always yields a candidate. The latency stays
       seven cycles.
     - bench run ``pick``
   * - S2
     - MBIST could start by itself with TCK stopped. ``tap_trst_n`` is
       synchronous to TCK, so without TCK the request flop may come up at 1,
       and every core reset then started a run that wiped the tables. This
       held for the plan.
     - serious
     - The TAP holds Test-Logic-Reset in a flop of its own, which reaches the
       core through a synchronizer, and the core's synchronizer for the
       request resets to 1. After a core reset the core takes a request only
       once it has seen the TAP in Test-Logic-Reset with the request low.
       The request takes the shifted bit only when Update-DR is left for
       Run-Test/Idle, so a controller that comes up in a DR state with
       ``MBIST_CTRL`` selected and is reset through TMS, passing Update-DR,
       starts no run. While a request waits, the TAP reads the run as aborted
       (9.3, 10.2).
     - bench runs ``mbist`` and ``tap_reset``, and the check
       ``mbist_tap_netlist`` on the final netlist
   * - S3
     - No-route decisions corrupted the in-flight counts. A no-route decision
       carries port 0. The deciding tile did not add it, but the top sent it
       for retire, so the count of port 0 in that tile ended one low, and
       from zero it wrapped to 511.
       Had it been added, every tile would have counted a port that was never
       used. This held for the plan.
     - serious
     - A no-route decision is never counted. The tile does not add it, and the
       top sends its new and retire slots with valid 0 (4.5, 7).
     - bench run ``pick``
   * - S4
     - A depth or hint report in the first cycle after a core reset was taken
       by the top while the tiles, released later through the reset tree,
       missed it. The state of the top then did not change, so the report was
       never sent again and the tiles kept depth 0 for that port. This held
       for the plan.
     - moderate
     - Every core register of the top and of the tiles leaves reset on the
       same third stage of the reset tree, and reports are taken only from
       then on (9.1). The top never holds a value that the tiles lack.
     - bench run ``core_reset``, a report in the first cycle taken, seen by a
       later probe
   * - S5
     - A zero weight made the choice within a class ignore the cost. With
       ``wmin`` at 0, 0 x 100 ties 0 x 3, and the lower slot won whatever its
       load. This held for the plan.
     - moderate
     - Each weight is its register field plus one, so it is never zero (4.3).
     - bench run ``pick``

3 Status of the tests
=====================

The bench runs named above belong to the project's testbench. The four-state
simulation from reset, the power check and the netlist simulations of MBIST
and the TAP are checks of the project's, and the placed timing of the tile
and the global route of the top are runs of the flow. The run records of the
project give the outcome of each run.

4 Clock gating trials
=====================

The gating of B4 was tried in the steps below. Every figure comes from the
power check (``power_ratios_tile`` and ``power_ratios_block``) on routed and
extracted layouts of both levels at SS, with the commit of the layout.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Commit
     - Load copy and in-flight counts of a tile
     - Tile partial
     - Tile idle
     - Block partial
     - Block idle
   * - 82ea91a
     - one gate for eight ports, update muxes (the top's state in groups
       of eight too, gated a port from 1281c57 on)
     - 47.8%
     - 12.9%
     - 50.4%
     - 15.1%
   * - 88b3325
     - one gate a port, on the root clock
     - 44.0%
     - 17.6%
     - 47.1%
     - 17.8%
   * - eec7537
     - port gates behind gates over eight ports, both
     - 42.6%
     - 12.1%
     - 46.5%
     - 14.7%
   * - 4bcc6f2
     - load copy as in the first row, counts as in the third
     - 46.2%
     - 14.1%
     - 49.2%
     - 16.6%
   * - 6f2997e
     - load copy behind gates over four ports, counts behind gates over
       eight
     - 44.2%
     - 15.3%
     - 47.9%
     - 17.2%

With a gate a port on the root clock the 128 gates' clock pins toggle in
every cycle, and the tile's idle clock power rose from 0.35 to 0.78 mW.
Behind group gates they are clocked only in cycles that touch their group.
The layout of eec7537 gave the lowest figures, but its group gates take
their enables, an OR of eight update bits, straight from the broadcast pins
early in the tile's tree, and missed setup by 9.8 ps once scan_en had its
own budget (commit 5eeee12). Groups of four meet
it (+17.1 ps at sign-off). Between two layouts of the same RTL the clock
tree alone moved the block's power by up to 1 mW, about one point of the
ratios, so the last two rows differ by less than that margin.

The top was laid out again with each row. The top's
own cells and wires take about 38 mW of the block's 112 mW at full load and
8 mW at idle: its clock tree, the repeaters of the broadcast's port state,
which the reports keep busy at the full rate in the partial workload, and
leakage (7.6 mW for the block at idle) do not scale with headers. Gating
the valid bits of the top's retire line was tried on a separate branch and
saved less than the clock tree moved between layouts.

5 Power closure trials
======================

The power breakdown of the layout of 6f2997e (record of the power
breakdown) gave the power that does not follow the headers as 34.1 mW of
the block's 111.6 mW at full load. Its largest parts were the tiles' load
copies (5.9 mW), their in-flight counts (4.8 mW, 2.7 of it leakage), the
top's register tree ahead of the gates (4.1 mW), the tiles' trees ahead of
their gates (4.0 mW) and the broadcast's port-state repeaters (3.6 mW). The
trials aimed at these are listed below, each on routed and extracted
layouts of both levels, with the figures of ``power_ratios_block`` and
``power_ratios_tile``. Each row but the first starts from the row that it
names.

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 11 11 11 11

   * - Commit
     - From
     - Change
     - Tile partial
     - Tile idle
     - Block partial
     - Block idle
   * - 6f2997e
     -
     - layout before the trials
     - 44.2%
     - 15.3%
     - 47.9%
     - 17.2%
   * - ad11206
     - 6f2997e
     - a clock gate in front of each SRAM, on its chip enable (not kept)
     - 44.2%
     - 15.3%
     - 47.5%
     - 16.9%
   * - 75bc2b8
     - 6f2997e
     - clock trees with small buffers and 25 um clusters
     - 43.4%
     - 13.8%
     - 46.8%
     - 15.5%
   * - e5dfac7
     - 75bc2b8
     - gates on the valid and update bits at both levels (the tile's not
       kept)
     - 44.4%
     - 14.4%
     - 47.4%
     - 15.0%
   * - bc1564c
     - 75bc2b8
     - the top's gates of e5dfac7 kept, and leakage recovery after routing
       at both levels (the layout of 38a6fad, views fixed at bc1564c)
     - 42.8%
     - 12.8%
     - 46.0%
     - 13.3%

The clock tree settings took the most, 2.9 mW at idle, from the trees
ahead of the gates. Leakage recovery moved 14,598 cells of the top and
5,318 of each tile to a higher threshold voltage and took the
block's leakage at SS from 6.0 to 4.0 mW at full load (SLVT share 14.1%).
The gates on the valid bits helped at the top and not in the tile, whose
root they load about as much as the flops that they take off it. The SRAM
gates saved 0.3 points and cost the SRAMs' balance against the tiles.

The idle ratio now meets its limit. Partial load stays at 46.0%: the power
that does not follow the headers is 28.6 mW, 28.0% of full load, and
partial load meets 40% only below 20%. Most of what remains follows the
reports, which the partial workload keeps at the full rate: the tiles'
load copies, the merge and the broadcast's port-state repeaters. A broadcast
that carries fewer toggles a report is a change of the interface
specification (section 7) and was not made. The leakage recovery of the
top made one of two slews that routing had left over the limit worse. The
stage now guards every pin's slew and load, and a repair stage after it
closes the nets over a limit (run record of the slew guard and repair
stage). Release 1.0 (c981704) has the power figures of bc1564c.

6 Review of the spare cells
===========================

The spare cells of release 1.1 (specification, section 14) and the first
change planned to use them were reviewed on the requirements, the plan and
the RTL, flow scripts and documents of release 1.1. The
planned change was in the tile's choice (interface specification, section
4.4), where a header with vc 3 was to be treated as a detour header, since
a non-minimal hop would otherwise reuse its channel. The review worked the
spares and the change through the flow and the sign-off's frozen,
equivalence and levels rules. Release 1.2 made the change on the tile's
metal and via layers alone, and its change scripts, patches and sign-off
configurations stand at commit 0a79c86. The ids of this section are its
own, and differ from the S cases of section 2. The findings and the runs of
release 1.2 that covered them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Lane 5 gets a header with vc 3 whose non-minimal value wins, and the
       changed tile decides minimal. The top's sign-off configuration still
       names the unchanged lane RTL and the release tile's views, so its
       testbench simulates the old choice, and the levels check refuses a
       tile run made on the changed copy.
     - serious
     - Both levels got a sign-off configuration of their own for the
       change. It named the changed copy's RTL and testbench, pointed the
       tile macro at the changed tile's views and report, included the same
       limits and had a ``[frozen]`` table against release 1.1, in which
       the top kept its whole layout.
     - the release 1.2 run of 665d7f5: the tile's configuration ended
       SIGNOFF PASS, with the bench case ``pick_vc3`` of vc 3 headers whose
       non-minimal value wins in all 16 lanes, which fails on release 1.1's
       RTL. The top's configuration ended SIGNOFF OPEN only on its frozen
       check, which does not run on a layout equal to its start, and the
       goals that it measures ('tool:' rows). Its bench, gate simulation,
       equivalence and levels checks passed on the changed tile
   * - S2
     - A 4 x 4 grid at 18 um leaves the points midway between four clusters
       18 um from every cluster centre, so registers there lie about 16 um
       from the nearest spare gate against the planned 15 um. A cluster
       takes 1.3 um2, not 2.
     - moderate
     - A 5 x 5 grid at about 14 um pitch, 350 cells a tile, was planned.
     - the spare report's largest register distance in the release 1.1 run
   * - S3
     - The top has 8 SRAM pairs, so 8 gaps and not 16, and its logic strip
       is about 59 um high, so a 30 um pitch gives 22 strip clusters and
       not 36.
     - moderate
     - About 30 clusters and 420 cells were planned at the top.
     - the spare report's counts by level and kind in the release 1.1 run
   * - S4
     - A change's detailed routing moves neighbouring wires and clock
       trunks, and ``[frozen]`` clock_tree compares cells, places and sinks,
       not wires. A few picoseconds on a tile's trunk can fail the kept top's
       hold (+5.1 ps) or the tile's 6 ps reserve for flat timing.
     - moderate
     - Only the changed nets were routed. Every other net was held as
       special wiring in a scratch session read from the DEF, and the
       changed nets' wiring was spliced into the changed database. Flat
       timing of the kept top with the changed tile was a release gate.
     - the release 1.2 run of 665d7f5: 14 nets routed again (the tile's
       ``nets_rerouted``), every other net's wiring unchanged (the layer
       comparison ``flow/eco_layers.py`` of commit 0a79c86), tile setup and
       hold as in release 1.1 (+18.3 and +9.5 ps), and flat timing of the
       kept top with the changed tile at SS and FF in both modes as in
       release 1.1 (setup +3.1 ps, hold +7.6 ps)
   * - S5
     - A ``dont_touch`` spare clock gate stops the tree builder, as a
       ``dont_touch`` flip-flop does. A change that ties its enable high
       leaves the flip-flops behind it untimed in the layout's timer, so
       their misses appear only at sign-off.
     - moderate
     - The spare clock gate was left without ``dont_touch``, and a change
       was to drive its enable from a live net, never from a tie-high cell.
     - the release 1.1 run, in which the tree was built through the spare
       clock gate and sign-off's clocks check passed. The change of release
       1.2 took no spare flip-flop, and its own timing report timed every
       new path
