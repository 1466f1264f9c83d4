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
arrival at the tiles' registers (pin arrival plus 155 ps inside the tile)
by delay buffers at the spine centre.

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
