=====================
aru_tile power grid
=====================

1 Drop at full load
===================

The first whole sign-off of the routed tile failed its static drop. The
full-load window of the testbench's workload drew 9.59 mW, and the tile's
grid, fed over its M6 pins, dropped more than the tile's share of 0.6%::

  FAIL  ir           0 of 2 items passed, 272 s
          fail drop/VDD: 0.83095 % (at most 0.6), 5.23 mV at clkbuf_leaf_10_core_clk (46.926, 65.07)
          fail drop/VSS: 0.8054 % (at most 0.6), 5.07 mV at clkbuf_leaf_10_core_clk (46.926, 64.8)

The grid then had straps of 0.12 um every 5.4 um on M5 and of 0.288 um every
10.8 um on M6, over M1 rails doubled on M2.

2 Where the drop lies
=====================

The router's own analysis, with its default activity (32 mW), was run on
the placed tile with the grid built again in four forms. Its drop is higher
than sign-off's, since it spreads more power, but the order of the forms is
what counts. The results are given below.

=====================  =====================  ===========  ======
M5 straps              M6 straps              Drop (mV)    Drop
=====================  =====================  ===========  ======
0.12 um every 5.4 um   0.288 um every 10.8    9.90         1.57%
0.12 um every 5.4 um   0.288 um every 5.4     8.07         1.28%
0.216 um every 5.4 um  0.288 um every 10.8    6.45         1.02%
0.12 um every 2.7 um   0.288 um every 10.8    5.25         0.83%
0.12 um every 2.7 um   0.288 um every 5.4     3.82         0.61%
0.216 um every 2.7 um  0.288 um every 10.8    3.69         0.59%
=====================  =====================  ===========  ======

Most of the drop lies in the rails and the stacks from M2 to M5, which the
pitch of the M5 straps sets. Halving both pitches was taken: it costs 14% of
the M5 tracks and 12% of M6, where wider M5 straps would cost 21% of M5,
and it gives the top twice as many M6 pins to join.

3 Result
========

With the new grid the routed tile still has no router violation, and global
routing leaves 36 gcell edges over the derated capacity of the platform's
layer adjustment, all with free tracks. The drop at sign-off is given in the
sign-off record.
