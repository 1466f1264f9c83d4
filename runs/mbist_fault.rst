========================
MBIST fail flags by lane
========================

The bench's run ``mbist_fault`` makes the SRAM model hold one read bit at 1
in a chosen set of table copies and checks that MBIST sets the fail flags
of exactly those lanes. This record gives the runs that release 1.3 uses,
the bad copy and the mutant that they were seen to fail on, and the run
time before and after.

1 Cause
=======

In release 1.2 the run ran MBIST twice, first with the stuck bit in lanes 1,
2, 5, 6, 9, 10, 13 and 15 (``0xA666``) and then in the other eight. Every
flag was seen set and clear, but two lanes of one set were never told
apart. A copy of the RTL in which the fail flag of lane 2 takes the compare
result of lane 1's SRAM passes that run::

  aru_tb: MBIST_STATUS a6662 after 5 reads
  aru_tb: MBIST_STATUS 59992 after 5 reads
  aru_tb: test mbist_fault, 63903 checks, 0 failed
  BENCH PASS

2 Runs
======

MBIST now runs eight times. Run b (0 to 3) fails the copies whose lane
number has bit b set, and run 4 + b the copies that have it clear. The
failing copies of each run are listed below.

=====  ==================  ==========
Run    Lane number         Lanes
=====  ==================  ==========
0      bit 0 set           ``0xAAAA``
1      bit 1 set           ``0xCCCC``
2      bit 2 set           ``0xF0F0``
3      bit 3 set           ``0xFF00``
4      bit 0 clear         ``0x5555``
5      bit 1 clear         ``0x3333``
6      bit 2 clear         ``0x0F0F``
7      bit 3 clear         ``0x00FF``
=====  ==================  ==========

Each run checks every one of the 16 flags. Over the eight runs a lane's
flag gives its lane number in runs 3 to 0 and the complement in runs 7
to 4, as the table below shows (runs 7 to 0, 1 for a set flag).

====  ========  ====  ========  ====  ========  ====  ========
Lane  Pattern   Lane  Pattern   Lane  Pattern   Lane  Pattern
====  ========  ====  ========  ====  ========  ====  ========
0     11110000  4     10110100  8     01111000  12    00111100
1     11100001  5     10100101  9     01101001  13    00101101
2     11010010  6     10010110  10    01011010  14    00011110
3     11000011  7     10000111  11    01001011  15    00001111
====  ========  ====  ========  ====  ========  ====  ========

Every pattern is set in four runs and clear in four, and none lies inside
another. A flag that takes another SRAM's result instead of its own, or
together with it, is therefore wrong in at least one run. At the end the
run prints each lane's pattern and checks these two properties on the
flags that it saw. ``MBIST_STATUS`` is read again while done and after
``tap_trst_n`` in the first and last runs only, since each read takes
500 ns of TCK.

3 Results
=========

The runs were made in Verilator on commit 55ec375's RTL, with the bench
built as ``tb/bench.mk`` builds it. All 12 runs of the bench pass, and
``mbist_fault`` prints the patterns of the table above.

The bad copy of section 1 and mutant 16 of the top's mutant draw (the fail
flag synchronizer of lane 15 in the TAP held at 0) were written by hand
into a scratch copy of the RTL, each switched on by a plusarg of its own so
that one build served both, with the compiler's optimization off. Without
either plusarg the copy passes. The bad copy fails the new run in runs 0,
1, 4 and 5, and its final check finds the patterns of lanes 1 and 2
equal::

  CHECK FAILED at 4467.317 ns, core cycle 5363: run 0 with the copies of lanes aaaa failing: fail flag of lane 2 is 1, expected 0
  CHECK FAILED at 9407.317 ns, core cycle 11294: run 1 with the copies of lanes cccc failing: fail flag of lane 2 is 0, expected 1
  CHECK FAILED at 33107.317 ns, core cycle 39745: fail flags of lane 1 (11100001) are set only in runs that set those of lane 2 (11100001)

Mutant 16 fails the new run in runs 0 to 3, and its pattern is all clear::

  CHECK FAILED at 4467.317 ns, core cycle 5363: run 0 with the copies of lanes aaaa failing: fail flag of lane 15 is 0, expected 1
  CHECK FAILED at 33107.317 ns, core cycle 39745: fail flag of lane 15 is 00000000 over the runs, expected set in some and clear in others

The run of release 1.2 also fails on it, in its first run::

  CHECK FAILED at 4467.317 ns, core cycle 5363: MBIST_STATUS 26662 at the end of the first run, stuck bit in lanes a666, expected a6662 (flags missing 8000, extra 0000)

The run time of ``mbist_fault`` and of the whole bench is compared below,
as wall time on one thread of a machine shared with other work. The run
times of ``mbist_fault`` are those of two runs made one after the other.
Over four runs the old one took 6.6 to 11.3 s and over three the new one
23.3 to 28.2 s, as the machine's load changed.

============================  =================  ==========
Figure                        Before, 55ec375    After
============================  =================  ==========
MBIST runs                    2                  8
Simulated time                11 us              34 us
Checks                        63,903             192,825
Run time, ``mbist_fault``     6.6 s              24.1 s
Run time, all 12 runs         90.9 s             118.5 s
============================  =================  ==========

The run now takes about as long as ``mbist``, the bench's longest run
before.

4 Not checked
=============

The sign-off's bench, coverage and mutant draw were not run on this
commit, so mutant 16 was applied by hand alone. The netlist check
``mbist_tap_netlist`` runs the bench's ``mbist`` run, which sets no fail
flag, and so does not run these patterns on the netlists.
