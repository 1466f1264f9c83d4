===========================
Bighornet-ARU hand-off note
===========================

1 Block
=======

Bighornet-ARU is handed over as one hardened block, ``aru_top``, of 327.4 x
332.1 um in ASAP7. It contains eight placements of the hardened tile
``aru_tile`` (72.31 x 72.36 um), which stand in two rows around a spine, and
16 table SRAMs (``fakeram_256x64``) in two bands of the spine. Signals are
routed on M1 to M7, and M8 and M9 carry power only. The layout is that of
release 1.4. The top was laid out again from the RTL of commit 8c6f352, in
which a test reset never starts MBIST. The tile is that of release 1.3,
which routes a header on vc 3 as a detour header (interface specification,
section 4.4). Each level has its own set of tied-off spare cells, none of
them taken (section 3.6). Release 1.4 keeps the ports, pins and outlines of
releases 1.0 to 1.3.

The layout was built by the release run of commit 599f7a2 (``make
signoff``), and each level was signed off in its base configuration, the
tile with all 27 checks passed and the top with all 29 passed. The views
listed in section 4 are built from that layout by ``make handoff`` after
``make signoff``, and their ``MANIFEST`` names commit 605d2b7, which
records the run's figures. The partial-load power ratio, which the project
measures itself, reads 46.3% for the block against its limit of 40%.

The ports, registers and cycle rules are defined in the Bighornet-ARU
interface specification, and the hook-up of clocks, resets, software, MBIST
and scan in the Bighornet-ARU integration notes. This note gives the final
figures, what integration needs from the layout, and the open risks.

2 Final figures
===============

The figures of the released layout are listed below. Each row names the
run that measured it and the commit of the layout that it ran on. The
project's own checks are named by the key under which ``signoff/pending``
lists a miss.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 16 10

   * - Figure
     - Limit
     - Measured
     - Run
     - Layout
   * - Setup slack at SS, tile
     - met
     - +18.4 ps (shift mode +3,226.7 ps)
     - tile sign-off
     - 599f7a2
   * - Hold slack at FF, tile
     - met
     - +11.2 ps
     - tile sign-off
     - 599f7a2
   * - Setup slack at SS, top
     - met
     - +67.1 ps (shift mode +2,290.6 ps)
     - top sign-off
     - 599f7a2
   * - Hold slack at FF, top
     - met
     - +2.9 ps
     - top sign-off
     - 599f7a2
   * - Slew and capacitance, both levels
     - Liberty limits
     - no pin over its limit, with the top's worst slew at 269.5 ps against
       320 ps
     - tile and top sign-off
     - 599f7a2
   * - Flat timing across both levels, SS and FF, both modes
     - met
     - setup +24.2 ps (SS, func), hold +5.6 ps (FF)
     - ``flat_timing``
     - 599f7a2
   * - Clock insertion, ``core_clk`` port to any flop or SRAM
     - 650 ps
     - 447.6 ps at the latest SRAM clock pin. The tile pins lie at most
       221.3 ps behind the port, and a tile's flops at most 221.5 ps behind
       its pin, which misses the tile's budget of 220 ps
     - ``clock_insertion``
     - 599f7a2
   * - SLVT share of all cells
     - 28%
     - 15.3% of 275,442 cells
     - ``slvt_share``
     - 599f7a2
   * - Idle over full-load standard-cell power
     - 15%
     - 13.7% for the block, 13.0% for a tile
     - ``power_ratios_block``, ``power_ratios_tile``
     - 599f7a2
   * - Partial over full-load standard-cell power
     - 40%
     - 46.3% for the block, 43.1% for a tile, both over the limit
     - ``power_ratios_block``, ``power_ratios_tile``
     - 599f7a2
   * - SRAM enables only on lookup cycles
     - always
     - pass in all three workloads
     - ``sram_enable_duty``
     - 599f7a2
   * - Static drop at full load, tile
     - 0.6%
     - 0.20% VDD, 0.19% VSS
     - tile sign-off
     - 599f7a2
   * - Static drop at full load, top
     - 1.8%
     - 1.57% VDD, 1.60% VSS, fed at the bumps of the present die
     - top sign-off
     - 599f7a2
   * - Static drop at full load, both levels
     - 2.4%
     - 1.77% VDD, 1.78% VSS
     - ``ir_map_VDD``, ``ir_map_VSS``
     - 599f7a2
   * - MBIST and TAP on the final netlists
     - pass
     - ``mbist`` passes from an unknown start and three random starts,
       and ``tap_reset`` from the unknown start
     - ``mbist_tap_netlist``
     - 599f7a2
   * - Scan shift through every chain
     - pass
     - pass (40 chains, 25,177 flops)
     - ``scan_shift_top``
     - 599f7a2
   * - Standard-cell power, full load
     -
     - 106.44 mW for the block, 8.98 mW a tile
     - ``power_ratios_block``
     - 599f7a2
   * - Die area
     - 5,240 and 108,800 um2
     - 5,232 um2 a tile, 108,730 um2 the top
     - tile and top sign-off, ``goals``
     - 599f7a2
   * - Placed cells
     -
     - 275,442 (27,864 a tile, 52,530 at the top), spares included
     - layout runs
     - 599f7a2

The sign-off runs and the own checks are those of the release run
(``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 599f7a2),
given in the aru_tile and aru_top sign-off records. The static drop limits
are the levels' shares of the specification's 3% at 1.25 times full-load
power (section 3.4).

3 Integration
=============

3.1 Pins
--------

Every signal pin of the block lies on the edge of its interface, on the
layers listed below. Each input is registered at its port and each output
comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Layers
     - Ports and order
   * - west
     - M4, M6
     - ``hdr_*`` and ``dec_*``, lane by lane within the spine: lanes 0 to 7
       in the upper half from the top down, lanes 8 to 15 in the lower half,
       each lane's header, valid, ready, decision and valid together
   * - south
     - M5, M7
     - ``dep_*`` and ``hint_*``, channel by channel, centred on the die
       under the middle channel
   * - north
     - M7
     - ``core_rst_n`` and ``core_clk`` at the middle of the edge
   * - east
     - M4, M6
     - AHB-Lite, ``fab_clk``, ``fab_rst_n``, TAP and scan, within the spine
   * - top face
     - M9
     - ``VDD`` and ``VSS``, as the M9 straps (section 3.4)

The pins of one run alternate between the edge's layers, each on a track of
its layer. The block's LEF gives every pin shape. No chip signal may be
routed over the block, because M8 and M9 are filled with its straps.

3.2 Clocks
----------

The clock ports and their arrival at the block's registers at SS in the
release run of 599f7a2 are listed below. The chip should clock the
registers that talk to the block so that they see the edge at about the block's mean register
arrival, because the port budgets of section 3.3 count from that mean.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 22 34

   * - Clock
     - Edge
     - Period, func and shift
     - Mean register arrival
     - Insertion, port to any sink
   * - ``core_clk``
     - north
     - 833.3 ps and 10 ns
     - 387.1 ps (top sign-off)
     - 447.6 ps to any flop or SRAM, tiles included (limit 650 ps,
       ``clock_insertion``)
   * - ``fab_clk``
     - east
     - 2.5 ns and 10 ns
     - 155.9 ps (top sign-off)
     - 161.4 ps (latency report of the top's SS view)
   * - ``tap_tck``
     - east
     - 20 ns and 10 ns
     - 159.4 ps (top sign-off)
     - 167.3 ps, and 170.8 ps for the falling edge (latency report of the
       top's SS view)

The top's latency reports were written with its views by the hand-off run
on the release build of 599f7a2. The three clocks are
asynchronous to each other, and every crossing lies inside the block.

The Liberty views count their port arcs from the clock edge at the clock
ports of their own level, that is at the tile's ``core_clk`` pin for the
tile and at the block's three clock ports for the top. Each view is written
with the level's clock tree propagated and with no latency at the port, so
the level's own insertion lies inside its arcs. The tile's tree takes 173.4
to 220.9 ps at SS behind its pin (latency report of the tile's SS view).
Integration must therefore time the block with its clocks propagated up to
the block's clock ports and add no latency for the inside, as the top's
constraints and the layout time the tiles.

The top's register tree is balanced to the tile's mean register arrival of
211.9 ps at SS behind its pin, which is read from the tile's routed views.
On the extracted layout the top's registers are reached 8.2 ps ahead of the
tiles' registers at SS.

3.3 Port budgets
----------------

The delays that the chip may use outside the block are listed below, in the
functional mode and in scan shift. Each is counted from the clock edge at
the block's mean register arrival. The header, decision, depth, hint and
AHB-Lite budgets are the specification's, the others the project's.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Ports
     - Clock
     - func
     - shift
   * - ``hdr_valid``, ``hdr_data``, ``core_rst_n`` in
     - core_clk
     - 375 ps
     - 5 ns
   * - ``hdr_ready``, ``dec_valid``, ``dec_data`` out
     - core_clk
     - 415 ps
     - 5 ns
   * - ``dep_*``, ``hint_*`` in
     - core_clk
     - 335 ps
     - 5 ns
   * - ``ahb_*`` and ``fab_rst_n`` in, ``ahb_*`` out
     - fab_clk
     - 1.25 ns
     - 5 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n`` in
     - tap_tck
     - 10 ns
     - 5 ns
   * - ``tap_tdo`` out
     - tap_tck
     - 5 ns
     - 2.5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - core_clk, and fab_clk for chain 39
     - 83.3 ps, and 250 ps against fab_clk
     - 5 ns

The constraint files in the hand-off state these budgets with the
reference pin of each clock resolved at each corner (section 4).

3.4 Power
---------

The block is fed from a bump array over its whole outline. The bumps stand
on a 50 um grid centred on the die, 6 by 6, with VDD where the column and
row numbers add up to an even number and VSS elsewhere, each with a 20 um
pad. M8 and M9 are filled with 2 um straps 1 um apart, VDD and VSS
alternating, so each rail holds a third of each layer and every pad lands on
three straps of its rail. M7 straps of 0.544 um, a pair every 10.8 um, cross
the whole die and join the tiles' M6 straps. The power grid scripts of both
levels and the settings that they read come with the hand-off.

The static drop is shared between the levels as below, with the drop that
the release run measured. The shares add up to 2.4% at full-load power,
which is the specification's 3% at 1.25 times that power.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Measured at full load
   * - ``aru_top``, bumps to the tile pins and cells
     - 1.8%
     - 1.57% VDD, 1.60% VSS
   * - ``aru_tile``, M6 pins to cells
     - 0.6%
     - 0.20% VDD, 0.19% VSS
   * - Both, added on the drop maps
     - 2.4%
     - 1.77% VDD, 1.78% VSS

The top's drop was solved with each rail fed at three points along each of
its M9 straps under each of its pads. A chip grid that feeds the block
elsewhere, or with fewer bumps, must be analysed again.

3.5 Resets, scan and TAP
------------------------

Each reset is active low, synchronous to its own clock and has no
synchronizer, so the chip must drive it from a register of that clock. The
minimum lengths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum
     - What it must cover
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and no less than three ``fab_clk`` cycles
     - the three-stage reset tree to the tiles and the three ``fab_clk``
       edges that the fabric side needs to see the reset
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - the fall of the request and of the acknowledge through both
       synchronizers
   * - ``tap_trst_n``
     - 2 ``tap_tck`` cycles
     - the TAP's Test-Logic-Reset and the clearing of the MBIST request

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chains 0 to 31 lie in the tiles (four a tile), 32 to 38 in the top's core
domain and 39 in its fabric domain. The longest holds 1,067 flops in the
release run of 599f7a2, and the chain reports of the hand-off give each
chain's length and its first and last flop. In shift ``scan_en`` is 1 and
all three clocks run at 100 MHz, and in functional operation ``scan_en`` must be 0. The TAP is
not on a chain. It reads IDCODE 0x1A4B1001 and starts MBIST and reads its
result as the integration notes give (section 6). After a core reset the
core takes an MBIST request only once it has seen the TAP in
Test-Logic-Reset with the request low, and a test reset never starts a run.

3.6 Spare cells
---------------

Both levels carry tied-off spare cells for later changes on the metal and
via layers alone (specification, section 14). The tile carries the set of
release 1.3 and the top the set of release 1.4, and none of them is taken.
They are listed below, with the largest register distance of the release
run of 599f7a2.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Clusters
     - Sites and register distance
   * - ``aru_tile``
     - 25
     - a 5 x 5 grid over the core at 14.0 um pitch, in each of the eight
       placements; every register within 11.56 um of a cluster's gates
       (limit 15 um)
   * - ``aru_top``
     - 62
     - two rows of 11 along the logic strip at 29.6 um pitch, one in the
       gap of each SRAM pair, a row of 8 along each pin-access band and two
       in each wider stretch of the SRAM bands; every register of the top
       within 27.86 um of a cluster's gates (limit 30 um)

Each cluster holds two inverters, a x4 buffer, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, an XNOR2, a scan flip-flop, a tie-low and a
tie-high cell, named ``spare_<cluster>_<kind><n>``. Gate inputs and the
flip-flop's data input are tied low and gate outputs are open, so the
spares draw leakage alone. The spare flip-flops lie on the core scan chains
and are clocked by ``spare_clock_icg0``, whose enable is tied low, so they
shift with ``scan_en`` and stand still in function. Each level's
constraints set that enable to 1 by case analysis, so that the timer clocks
the spare flops in every mode (run record of the spare cells). The spare
report (``make spare-report``) lists the spares of each level and fails on
a spare that reads or drives a functional net, on fewer clusters than
planned and on a register beyond the limit.

4 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff`` from the
routed layouts, and builds the layouts first where they are missing. It
writes ``build/handoff/MANIFEST``, which names for each file the make
target and the script that made it, and its sha256. None of the views is
committed. The folders are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Folder
     - Files
     - Content
   * - ``gds``
     - ``aru_top.gds``, ``aru_tile.gds``
     - the layouts, the top with the tile's cell merged in and placed eight
       times, which the target checks against the tile's own GDS
   * - ``lef``
     - ``aru_top.lef``, ``aru_tile.lef``
     - abstracts with every pin, the power pins on M9 (top) and M6 (tile),
       and each used layer blocked over the die
   * - ``lib``
     - ``aru_top_CORNER.lib``, ``aru_tile_CORNER.lib``, latency reports
     - timing views at WC, TC and BC, which are SS (0.63 V, 100 C), TT (0.70
       V, 25 C) and FF (0.77 V, 0 C), one corner a session, from the
       functional constraints without driving cells
   * - ``netlist``
     - ``aru_top.v``, ``aru_tile.v``, and each ``_physical.v``
     - routed netlists with the scan chains stitched, without and with the
       fill, tap and decap cells
   * - ``spef``
     - ``aru_top.spef``, ``aru_tile.spef``
     - extracted parasitics, one file a level for all three corners
   * - ``sdc``
     - ``LEVEL_MODE_CORNER.sdc``, and in ``sdc/source`` the files that they
       were read from
     - constraints of ``func`` and ``shift`` at each corner, and the
       committed constraint files with the reasons of their exceptions
   * - ``power``
     - ``LEVEL_pdn.tcl``, ``LEVEL_pdn_settings.txt``, ``aru_top_bumps.txt``,
       ``aru_top_feed_points.txt``
     - power grid scripts and the layout settings that they read (the top's
       strap width and gap), the bump array of the present die, and the feed
       points of the top's static drop in sign-off
   * - ``scan``
     - ``aru_top_chains.rpt``, ``aru_tile_chains.rpt``
     - the scan chains of each level

The kit has one set of extraction rules, so one SPEF of each level serves
every corner, as it does in sign-off. The SPEF is extracted from the final
DEF with the kit's rules and the platform's via resistances, as sign-off
extracts it, and the tile's equals the file that the tile's sign-off timed.
Each SDC is a sign-off constraint file of its mode, read on the routed and
extracted layout with that corner's libraries. The port budgets count from
the register nearest the mean clock arrival, which differs between corners,
so each file names its corner's reference pin and needs no helper script.
Where two registers lie equally near the mean, a file can name another one
than sign-off did. In release 1.0 the tile's mean arrival at SS was 194.01 ps
there and 194.03 ps in sign-off, and the two registers differed by 0.02 ps.
Later releases did not compare them again. The SRAM's
views are the kit's and are not copied.

5 Open risks
============

The risks below remain open at hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Risk
     - State
   * - SRAM model
     - The table SRAM has a typical timing view only. Its arcs are derated
       by 10% each way at every corner, and its power is what its Liberty
       states, so the SRAM paths, the block's power and the static drop are
       estimates.
   * - LVS
     - The kit has no LVS deck. Sign-off held each cell's layout to its
       library's and traced the metal and vias of the GDS to every pin,
       supplies and wells included, without extracting devices. The top's
       run took the tiles from their own run and did not look inside them.
   * - DRC
     - The kit has no sign-off DRC deck. Sign-off ran the flow's deck on 36
       windows of 10 um or a fifth of the die's windows, whichever is more,
       and did not judge markers of rules that stock blocks also break. The
       rest of the die is unchecked.
   * - Power ratios
     - In the release run of 599f7a2, ``power_ratios_block`` reads partial
       load 46.3% of full load (106.44, 49.24 and 14.62 mW), against 40%,
       and idle 13.7% against 15%. ``power_ratios_tiles`` reads partial
       load 43.5% and ``power_ratios_tile`` 43.1%. The reports, at the full
       rate in the partial workload, keep the load copies, the merge and the
       broadcast busy.
   * - Global-route estimate
     - The slot registers stand where the placer draws them, so the margin
       of the broadcast from a new slot to the far tiles depends on where
       the router and repair put its long segments (run record of the top's
       release 1.3 layout, section 4). The top repairs setup a second time
       on the global routes, and the release run of 599f7a2 reads +56.1 ps
       there at SS.
   * - Top setup margin
     - Hold buffers on the table write data, which all 16 SRAMs share, can
       take the setup of the far SRAMs. Each SRAM is therefore clocked from
       the leaf within 60 um whose registers are clocked nearest the top's
       mean register arrival, and the gap clusters stay off the rows in
       front of the write data inputs (specification, sections 13 and 14).
       The register tree is now balanced to the tiles' registers, which
       moves time from the paths into the tiles to the paths into the top.
       The release run of 599f7a2 reads +67.1 ps of setup at SS, on a
       32-bit counter increment, and +2.9 ps of hold at FF, on the input
       ``dep_depth[39]``.
   * - Feed points of the static drop
     - Written again from the present die's final DEF (162 a rail). The
       hand-off fails when they differ from the bump rule.
   * - Liberty views
     - The views of both levels are timed on the layout tool's own extraction,
       which gives the tile 9% more wire capacitance than sign-off's. On that
       extraction the tile's final stage reports +13.6 ps of setup at SS and
       +8.9 ps of hold at FF, against +17.1 and +8.1 ps in sign-off, and the
       top's +26.5 and +6.8 ps against +31.9 and +6.6 ps (layout of 6f2997e).
       Hold read from the views can thus be about 1 ps better than sign-off's,
       and flat timing on sign-off's parasitics stays the reference. The top's
       views also leave out its exceptions between clocks.
   * - Clock gate enables
     - The sign-off's mutant draw leaves four survivors at the top, each a
       clock gate enable of a tile's in-flight counts that opens in extra
       cycles. They change power and no output. The project's check of the
       gate enables catches all four on the RTL, but not on the netlists,
       which have no hierarchy to read. In the release run of 599f7a2 they
       are mutants 25, 90, 92 and 93, with 29 of 30 mutants and 17 of 20
       control mutants caught.
   * - Not checked
     - Antenna rules (the kit has none), current density (no limits in the
       kit), metal fill and density (the GDS has no metal fill), the shift
       mode in equivalence (``scan_en`` is held at 0 there), and glitches
       and crossings in the top's equivalence proof, which are left to the
       crossing check of sign-off.
