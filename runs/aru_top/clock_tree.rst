=============================
aru_top clock tree and trunk
=============================

1 Structure
===========

The core clock reaches the eight tiles through a trunk of its own. A buffer
at the clock pin (north centre) drives the middle channel down to a buffer
at the spine centre. From there an H of two half buffers and four column
buffers runs along the spine, and each column buffer drives one buffer at
each of its two tiles' clock pins, in the pin-access band. Every tile is so
reached through five cells over the same length of wire. The register tree
grows from a root buffer at the spine centre, and the fabric and TAP trees
from their ports. The trunk is built before the tree builder runs and kept
as it is.

The SRAM clock pins are taken off before the tree is built. Afterwards each
SRAM gets a buffer of its own beside the nearest leaf of the register tree,
fed from that leaf's input. The register tree is then held to the mean
arrival at the tiles' registers (the pins' mean arrival plus the tile's own
mean insertion, read from the tile's routed views) by delay buffers at the
spine centre. Sections 2 to 4 are runs of release 1.0, which used a fixed
155 ps for the tile's insertion.

2 SRAM clock behind a clock gate
================================

The first run hung each SRAM on the nearest leaf buffer of any kind. Lane 6
took a leaf behind the clock gate of the table write data, so its SRAM was
clocked only while that gate was open::

  34.4  751.6 v clkbuf_leaf_91_clock_trunk_registers/Y (BUFx12f_ASAP7_75t_L)
  26.9  778.5 v u_control.u_core.u_wdata_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
  65.1  843.6 v sram_clock_6/Y (BUFx4f_ASAP7_75t_L)
   3.6  847.1 v g_lane[6].u_table_ram.u_ram/clk (fakeram_256x64)

Only leaves ahead of every clock gate now serve, and the SRAM buffer is a
BUFx12f, since the SRAM clock pin loads 25 fF. The SRAM arrivals fell from
408 to 433 ps to 392 to 419 ps at SS.

3 Balance after the wider pin-access bands
==========================================

With the bands at 17 um the register tree grew, and the top's registers
came 17 ps after the tiles'. The first balance put a BUFx4f ahead of the two
halves of the H, whose long wires it drove slowly: it added 51 ps, and three
buffers ahead of the register tree then made up for it, with every arrival
50 ps later. The tiles' side now takes a trunk buffer, which adds 17 ps.
In the final run the two sides differ by less than the tolerance of 10 ps
and no delay buffer is needed.

4 Results
=========

The clock figures of the runs are given below, at SS with derates, on
placement estimates up to the tree and on extracted wires at the final
stage. The tile side is the mean arrival at the tiles' registers, the pin
arrival plus 155 ps.

========================  ==========  ==========  ==========  ============  =======
Run                       Tile pins   Tile side   Top regs    SRAM clocks   Delay
                          (ps)        (ps)        mean (ps)   (ps)          buffers
========================  ==========  ==========  ==========  ============  =======
1, any leaf               221 to 222  376.7       380.2       408 to 433    0
2, ungated leaves         221 to 222  376.7       380.2       392 to 419    0
3, 17 um bands, BUFx4f    276         431.1       430.6       not kept      4
4, trunk cell for tiles   243         397.6       396.9       not kept      2
5, final, on the tree     226 to 227  381.5       390.5       399 to 425    0
5, final, extracted       203 to 208  360         not read    370 to 403    0
========================  ==========  ==========  ==========  ============  =======

The tiles' registers sit 113 to 162 ps behind their pins at SS, so the
trunk leaves more than 170 ps of the 380 ps budget to the tile pin unused,
and the latest register or SRAM of the block is reached at about 403 ps
against 650 ps. The register tree's own skew is 15 ps as built, and the tree
builder reads 75 ps between the earliest and latest register of the core
clock with the clock gates' branches and derates. The fabric and TAP trees
have 2 and 3 ps of skew. The SRAMs are clocked 10 to 45 ps after the
tiles' registers on average, which the table read path to the tiles pays
for.

Runs 3 and 4 were stopped at the global route, so their SRAM figures were
not kept.

5 Balance against the routed tile
=================================

Up to release 1.3 the tile's insertion was a fixed 155 ps in the top's
settings. The routed tile's views now give the mean late arrival at its
2,167 registers behind the clock pin, spare flops left out, one figure a
corner::

  WC  mean 211.9 min 206.4 max 219.2 registers 2167
  TC  mean 154.9 min 150.2 max 160.0 registers 2167
  BC  mean 122.9 min 118.0 max 128.6 registers 2167

The fixed figure matched the typical corner, while the tree is balanced at
SS. The top's registers and SRAMs were therefore clocked about 57 ps ahead
of the tile registers that they exchange data with. The tree hook now reads
the SS figure, and the top was laid out again with the release 1.3 tile
and the RTL of release 1.4 (commit 8c6f352).

=====================  ==============  ===============  ==============  =========
Balance step (on the   Tile pins plus  Top registers    Difference      Delay
tree, estimated)       insertion (ps)  mean (ps)        (ps)            buffers
=====================  ==============  ===============  ==============  =========
before balance         438.7           411.1            -27.6           0
after one buffer       437.8           431.1            -6.7            1
=====================  ==============  ===============  ==============  =========

The figures below are those of the release run of 599f7a2, whose layout
equals that of the trial. On the extracted layout at SS the tiles' registers are reached at 425.0 ps
on average (pins 211.1 to 216.8 ps, mean 213.1, plus 211.9) and the top's
7,409 registers at 416.8 ps, 8.2 ps ahead of them. The SRAM clock pins lie
at 422.3 to 446.2 ps. Sign-off read +67.1 ps of setup at SS and +2.9 ps
of hold at FF,
against +74.4 and +6.5 ps in the release run of release 1.3. The worst hold
path is an input from ``dep_depth[39]`` to a depth report register, whose
port budget counts from the mean arrival while the register is clocked
32 ps later. Flat timing of both levels read +24.2 ps of setup and +5.6 ps
of hold (release 1.3: +18.3 and +0.5 ps).
