===============================
Clock gate enables of the tiles
===============================

1 Cause
=======

In the top's release run of c981704, mutants 25, 90, 91 and 92 survived,
and so did mutant 113 in the tile's run. Each one holds a clock gate enable
of the tile's in-flight counts or load copy at 1, or opens it in extra
cycles. A gate that opens too often clocks registers that load their own
value, so no port of the block shows it. The power figures depend on the
gates opening exactly as the specification's table of clock gates gives
(section 10), which no check compared.

2 Check
=======

Commit 64f2d39 adds ``gate_enables`` (notes of the netlist simulation
checks, section 7). A monitor bound into each tile compares the enables of
its 152 gates of the load copy and the counts with the cycles computed from
the tile's pins, in every cycle. ``make -f tb/bench.mk bench-gates`` builds
the RTL bench with it and runs ``workload``, ``partial``, ``idle``,
``hotport`` and ``core_reset``. ``bench-gates-bad`` applies seven edits to
a copy of the RTL in one build and passes only if the check fails on
exactly the gates that they touch.

3 Results
=========

Both targets were run on 64f2d39 with ``BENCH_JOBS=4``. ``bench-gates``
took 8 min 8 s and ``bench-gates-bad`` 8 min 19 s, of which the build took
about 7 min each and the five runs, in parallel, under a minute. The runs
of ``bench-gates`` are listed below, with the cycles and gate-cycles of all
eight tiles::

  run          bench       tiles   cycles  gate-cycles mismatches
  workload     BENCH PASS      8   103672   15,758,144          0
  partial      BENCH PASS      8    56752    8,626,304          0
  idle         BENCH PASS      8    56752    8,626,304          0
  hotport      BENCH PASS      8    53584    8,144,768          0
  core_reset   BENCH PASS      8   110576   16,807,552          0
  PASS gate_enables: 57,963,072 gate-cycles in 5 runs and 8 tiles, no mismatch,
  every expectation exercised in every tile

The gate-cycles of each cause, summed over the five runs, are given below
for tile 0 and as the lowest of the eight tiles. The load copy counts are
the same in every tile, since every tile receives the same broadcast.

=====================================================  ==========  ===========
Cause                                                  Tile 0      Lowest tile
=====================================================  ==========  ===========
Load copy port gate open on its update bit             32,433      32,433
Load copy port gate open in reset                      33,856      33,856
Load copy port gate shut under an open group gate      72,011      72,011
Load copy group gate open on an update bit             26,111      26,111
Load copy group gate open in reset                     8,464       8,464
Load copy group gate shut                              728,097     728,097
Count port gate open on a decision of the tile         6,130       6,126
Count port gate open on a new slot                     34,944      34,870
Count port gate open on a retire slot                  38,316      38,316
Count port gate open in reset                          33,856      33,856
Count port gate shut under an open group gate          155,557     155,557
Count group gate open on a decision of the tile        5,620       5,620
Count group gate open on a new slot                    20,904      20,860
Count group gate open on a retire slot                 21,404      21,404
Count group gate open in reset                         4,232       4,232
Count group gate shut                                  348,944     348,887
=====================================================  ==========  ===========

4 Bad enables
=============

On 64f2d39 every run of the bad build still ended with BENCH PASS, so the
testbench alone saw none of the seven edits; from 731c340 on, ``core_reset``
fails on the count group gate shut in reset (section 6). The check fails on each of them, and on
no other gate. The table below gives the first core cycle of each wrong
gate in the runs that caught it. Cycle 46 is the first cycle after the
reset that starts every run.

.. list-table::
   :header-rows: 1

   * - Edit
     - Gate
     - First wrong cycle
   * - mutant 25 of the top
     - ``g_tile[2]``, counts, ``g_group[1].g_port[7]``
     - 46 in every run
   * - mutant 90 of the top
     - ``g_tile[0]``, counts, ``g_group[7].g_port[3]``
     - 5,612 workload, 5,735 partial, 6,415 hotport, 5,697 core_reset
   * - mutant 91 of the top
     - ``g_tile[1]``, counts, ``g_group[7].g_port[5]``
     - 5,645 workload, 5,614 partial, 6,129 core_reset
   * - mutant 92 of the top
     - ``g_tile[6]``, counts, ``g_group[6].g_port[1]``
     - 46 in every run
   * - mutant 113 of the tile
     - every tile, load copy, ``g_group[4].g_port[3]``
     - 46 in every run
   * - load copy group gate on the next group's updates
     - ``g_tile[5]``, load copy, ``g_group[9]``
     - 5,588 workload, 5,578 partial, 5,581 idle, 5,576 hotport, 13,326 core_reset
   * - count group gate shut in reset
     - ``g_tile[3]``, counts, ``g_group[0]``
     - 1 in every run

Mutants 90 and 91 need retire slots, so ``idle`` does not catch them.
Mutant 91 also needs a decision on one of ports 56 to 63, and ``hotport``
makes none.

5 Not checked
=============

The sign-off's own mutant check was not run. Its bench (``tb/aru_tb.sv``)
does not include the monitor, so that check still counts mutants 25, 90,
91, 92 and 113 as survivors. The gates' test enable is not compared, since
``scan_en`` is 0 in every run, and the netlists are not checked. The
top-level bench of the sign-off (``signoff run signoff/aru_top.toml --only
design,bench``) was run on the sources of 64f2d39 and still passes (design
14 of 14 and bench 16 of 16 items, 512 s, with 90 s of runs).

6 Held counts after a core reset
================================

The bad build showed that a count group gate held shut in reset, which
keeps that group's counts through a core reset, passed every run of the
testbench. The core reset in mid-traffic of ``core_reset`` could not show
it: in the reset's first cycle the tiles' pins still hold the last new and
retire slots, which name almost every group, so the group gates open and
the counts clear by that path.

Commit 731c340 adds a reset that no slot touches to ``core_reset``. Every
lane sends four headers to an entry with one port, one port in each group
of eight (ports 1, 12, 23, 26, 37, 48, 51 and 62), so each tile counts
eight decisions in flight on each. The reset starts 17 cycles after the
first header, after the last new slot has passed the tiles' pins and
before the retire line gives back the first. After it, each tile's two
lanes probe every held port against port 40 at a depth of 4, four rounds of
two ports: a count kept in any tile turns that tile's lane to port 40. The
same commit makes the first 100 cycles of the ``after_reset`` case free of
reports, so that its picks there follow the counts and load copies alone.

Both targets were run on 731c340 with ``BENCH_JOBS=3`` in a clean clone,
beside the sign-off's bench runs, and took about 9 minutes each::

  run          bench       tiles   cycles  gate-cycles mismatches
  workload     BENCH PASS      8   103672   15,758,144          0
  partial      BENCH PASS      8    56752    8,626,304          0
  idle         BENCH PASS      8    56752    8,626,304          0
  hotport      BENCH PASS      8    53584    8,144,768          0
  core_reset   BENCH PASS      8   114832   17,454,464          0
  PASS gate_enables: 58,609,984 gate-cycles in 5 runs and 8 tiles, no mismatch,
  every expectation exercised in every tile

In the bad build, ``core_reset`` now ends with BENCH FAIL on its own check
of the decisions, besides the monitor's lines::

  CHECK FAILED at 11917.525 ns, core cycle 14307: lane 6 decision 1928, expected 1901 (port 1 class 0 vc 2 no_route 0 tag 6)

Lane 6 belongs to tile 3, whose group of ports 0 to 7 kept its count of
port 1, so the lane chose port 40 (decision ``1928``) where port 1 was due.
``bench-gates-bad`` still fails on exactly the seven gates, and passes as
it must. The reset that no slot touches holds one port of each group, so a
bad reset term in the gate of a single other port would still pass it. A
change of the port gates' reset term in the RTL's text changes it for
every port. That edit (``touched || !rst_n`` to ``touched`` in the counts'
port gate) was built alone, without the monitor, and ``core_reset`` failed
with 60 lines of ``CHECK FAILED``, the first in cycle 7 of the
``after_reset`` playback::

  CHECK FAILED at 11221.137 ns, core cycle 13471: playback cycle 7 lane 0: decision 388d (port 13 class 0 vc 1 no_route 0 tag 14), the model expects 3894 (port 20 class 0 vc 1 no_route 0 tag 14)

The sign-off's bench, coverage and mutants were run on 731c340 at both
levels (``--only lock,design,bench,coverage,mutants``) and pass as before:
the top catches 29 of 30 mutants and 17 of 20 control mutants, with 99.35%
of lines and 99.22% of branches covered, and its 12 runs took 81 s
together; the tile catches 30 of 30 and 19 of 20. Mutants 25, 90, 91 and
92 of the top and 113 of the tile still survive in that draw, since each
opens a gate in extra cycles only. The sign-off's ``gatesim`` on the top's
synthesized and final netlists of the release layout, with 731c340's
bench, passed 24 of 24 items in 940 s.

7 Every port held, and one failing SRAM a tile
===============================================

The held reset of section 6 covered one port in each group of eight.
Commit 33bb3d7 makes it cover all 64. Entry ``0xC0`` + p holds port p in
its minimal slot and port p + 2 (mod 64) in its non-minimal slot, and the
64 entries are written while ``table_ready`` is 0. Before the reset every
lane sends four detour headers, one to each of its 64 entries over the
16 lanes, so every tile counts one decision in flight on every port. The
reset keeps the timing of section 6. After it, WEIGHTS is set to
``0x00000007`` (minimal weight 8, non-minimal weight 1), and 32 rounds
probe every port once in every tile: in round r, lane l of each tile probes
port 2r + l against port 2r + l + 2. The minimal port wins only while 8
times its cost is at most the other port's cost, so a count of 1 left in
any tile turns that tile's lane. The depth report on port 40 is gone.

The same commit narrows the SRAM fault of ``mbist_fault``. The model takes
its lane from its instance path and holds the stuck bit only in lanes 1,
2, 5, 6, 9, 10, 13 and 15, one failing and one good lane in each tile. The
run reads entry ``0x5B`` from all 16 copies to see which lanes carry the
bit, checks one failing lane a tile with lane 15 among them, and expects
``MBIST_STATUS`` to hold exactly those lanes' flags.

Each new check was seen to fail on a bad copy of the RTL, built alone in
Verilator. A tile 2 whose port 9 gate lacks its reset term, a port outside
the eight of section 6, passes the bench of 731c340 and fails the new one
in 28 checks, the first::

  CHECK FAILED at 12767.185 ns, core cycle 15327: lane 5 decision 354b, expected 3489 (port 9 class 0 vc 1 no_route 0 tag 13)

A copy in which a failure in lane 15 also sets lane 14's flag passes the
old bench and fails the new one::

  CHECK FAILED at 4467.317 ns, core cycle 5363: MBIST_STATUS e6662 at the end of a run with a stuck bit in the SRAMs of lanes a666, expected a6662

On 33bb3d7, ``bench-gates`` passes in 5 runs and 8 tiles with no mismatch,
and ``bench-gates-bad`` fails on exactly the seven gates; its
``core_reset`` run also fails through the new probes for the group gate of
tile 3. The sign-off's bench, coverage and mutants (``--only
lock,design,bench,coverage,mutants``) pass at both levels as before: the
top catches 29 of 30 mutants and 17 of 20 control mutants, mutant 16 among
them, with 99.35% of lines and 99.22% of branches covered, and its 12 runs
took 84.3 s together; the tile catches 30 of 30 and 19 of 20. The survivors
are those of section 6.

Two weaknesses remain. No run now sets the fail flags of lanes 0, 3, 4, 7,
8, 11, 12 and 14, so a fault confined to one of those flags would pass the
testbench; the present mutant draw holds none. The 64 entries of the held
reset are written while ``table_ready`` is 0, so ``core_reset`` checks the
``hdr_ready`` cycle of 12 table accesses, against 28 before; other runs
still check it.
